B0 ECO, runs pair-b0-eco-1 to top-b0-signoff-1
===============================================

The B0 ECO ran on the A0 layouts that sign-off passed or judged last: the partition of ``pair-signoff-7``
(commit ``e949426``) and the top of ``top-signoff-1`` (commit ``8d7eb12``), with sign-off's parasitics of
those runs at SS and FF as the start. Slew is at SS, setup at SS and hold at FF, in ps, with B0's 10 ps of hold
uncertainty and 120 ps of maximum transition.

Partition
---------

Run ``pair-b0-eco-1`` is ``make b0-pair``. The layout was first built at commit ``190b66d`` and signed off,
and the stage of commit ``c3cadc6`` builds the same DEF, byte for byte, with the start figures printed:

.. code-block:: text

   b0: start, 28 pins over 120 ps at SS, worst 135.8 ps
   b0: start, slow setup worst 45.8 ps
   b0: start, fast hold worst 6.2 ps
   b0: round 1, 95 pins over 108.0 ps at SS
   b0: round 2, 61 pins over 108.0 ps at SS
   b0: round 3, 0 pins over 108.0 ps at SS
   b0: 0 displaced, 67 added, 24 resized (0 of them also displaced), 0 removed, 0 added flops
   b0: 91 of 47727 start cells moved, 0.19%

A0's partition met hold with the larger uncertainty, so no hold cell was added. The pins over the limit were
nets of AO32 and OA gates, of hold delay cells driving the input register of a port (``input504`` and others
are HB1 cells), and of repair buffers. Of their drivers 24 took a larger size in their own place, and 67 got a
buffer beside them. A second round was needed, because the flow's extraction of the first round's buffers
read slews that the estimates had put under the target. Every round routed with no violation.

Earlier tries of the stage were not kept. One buffered each net at the centre of its loads, which left the
driver's long wire as it was, and ended with 18 pins over 120 ps. One repaired hold with the scan ports left
free, where the scan output gates read as misses, and added 328 hold buffers. Another padded 327 endpoints
that met hold, which the repair does against coupling unless ``-hold_missed_only`` is given. The first one
timed every slew on placement estimates, because ``extract_parasitics`` without ``-for_timing`` hands nothing
to the timer (STA-9772). A0's post-route ECO stage (``flow/eco.tcl``) extracts in that way when it has no SPEF
from sign-off, and its log in the build of ``pair-signoff-7`` shows the same warning, so its "0 pins over
144.0 ps" rests on estimates.

Sign-off run ``pair-b0-signoff-1`` (commit ``d58c2d1``) passed every check but ``record``, since
``runs/signoff.csv`` had no row for ``ibuf_pair_b0``. Run ``pair-b0-signoff-2`` (commit ``22e192f``) is the
same layout with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS ibuf_pair_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A0, ``pair-signoff-7``
     - B0, ``pair-b0-signoff-2``
   * - setup at SS, hold at FF
     - +45.7, +11.1 (5 ps uncertainty)
     - +45.7, +6.1 (10 ps uncertainty)
   * - worst slew at SS
     - 135.0 (limit 160)
     - 104.7 (limit 120)
   * - cells resized, added, moved, nets rerouted (frozen check)
     -
     - 24, 67, 0, 507
   * - placed cells, cell area
     - 47,727, 6,727.2 um2
     - 47,794, 6,734.7 um2
   * - IR drop, power on the workload
     - 0.64%, 109.9 mW
     - 0.64%, 109.9 mW
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20

The frozen check found no change of ports, logic, clock tree, placement, pins, pin order or outline against
``build/ibuf_pair_eco/final.def``. The worst hold is the scan input of a queue table register, the same path
as in A0.

Top output ports
----------------

In ``b0-top-4`` the B0 top's sign-off found 285 pins over 120 ps at SS that are not crossings, 119 of them
``egr_flit`` output ports. Hold repair in A0 had made 341 of the top's output port buffers ``HB1xp67``, which
drives a port's 5 fF at up to 127 ps. The ECO could not mend them: ``HB1xp67`` has no larger size of its own
name, a buffer beside the driver needs a load pin where these nets end on a port, and the ECO judged each net
on its driver's pin, not at the port. Commit ``86e2b49`` judges an output port's net at the port and, where
no larger driver meets 108 ps there, puts a buffer at the port pin behind the port buffer.

Run ``b0-ports-1`` is that ECO on the A0 top of ``release-3`` (commit ``c0ff704``), with sign-off's
parasitics of that run and the B0 partition views, run by hand with the make rule's inputs:

.. code-block:: text

   b0: start, 2979 pins over 120 ps at SS, worst 168.5 ps
   b0: round 1, egr_flit[1632] buffered at its port after HB1xp67_ASAP7_75t_R output5330 by BUFx4_ASAP7_75t_R, 28.9 ps at the port
   b0: round 1, 352 output ports buffered
   b0: 0 displaced, 507 added, 38 resized (0 of them also displaced), 0 removed, 0 added flops
   b0: 545 of 24785 start cells moved, 2.20%
   b0: end, slow setup worst 46.9 ps
   b0: end, fast hold worst -11.9 ps
   b0: end, 157 pins over 120 ps at SS, worst 187.4 ps

.. list-table::
   :header-rows: 1

   * - flow's count at SS, after the ECO
     - ECO of ``c0ff704``
     - ECO of ``86e2b49``
   * - pins over 120 ps
     - 474
     - 157
   * - output ports and port buffer outputs among them
     - 305
     - 0
   * - cells added, resized, moved
     - 155, 38, 193 (0.78%)
     - 507, 38, 545 (2.20%)

Of the 157 left, 65 are crossing pins, 24 inputs of the west scan output buffers and 27 channel repeaters (up
to 187.4 ps on the flow's extraction, where sign-off read no scan output wire over 120 ps in ``b0-top-4``),
28 scan enable pins of the relay registers, and the clock trunk's halves, which B0 keeps as A0 left them.
Run ``b0-ports-signoff-1`` is ``signoff run signoff/sorgue_ibuf_b0.toml --only
parasitics,electrical,slack,frozen`` on this layout, at commit ``86e2b49`` (a first try beside the two top runs
of ``release-3`` was stopped by the kernel for lack of memory):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 319 s
   PASS  slack        36 of 36 items passed, 649 s
   OPEN  electrical   7 of 13 items passed, 649 s
           fail slew/func/SS: 2539 pins over; worst u_pair6/ing_flit[179] 0.1681 ns (at most 0.1062)
           fail slew/func/TT: 1277 pins over; worst u_pair6/ing_flit[179] 0.1599 ns (at most 0.1061)
           fail slew/func/FF: 783 pins over; worst u_pair6/ing_flit[179] 0.156 ns (at most 0.1061)

.. list-table::
   :header-rows: 1

   * - sign-off at SS
     - ECO of ``c0ff704`` (``release-3``)
     - ECO of ``86e2b49`` (``b0-ports-signoff-1``)
   * - crossing pins over their limits
     - 2,494
     - 2,494
   * - other pins over 120 ps
     - 285, up to 149.9 ps
     - 46, up to 149.9 ps
   * - setup at SS, hold at TT and FF
     - +29.4, +3.3, +3.9
     - +29.4, +3.2, +3.7
   * - output hold at FF
     - +46.9 (``egr_flit[3998]``)
     - +47.5 (``egr_flit[3998]``)

The 46 pins left are the scan enable pins of the relay registers (29, up to 138.5 ps), five D pins of egress
registers, six repair buffer pins and four of the clock trunk (``clock_half0/A`` at 149.9 ps, which B0 keeps
as A0 left it). DRC, LVS, IR and the function checks were not run on this layout.

The B0 checks (``make b0-checks`` with ``B0_TOP_SIGNOFF`` naming that run's folder, the rest from
``release-3``) pass on it, all five: 545 of 24,785 cells moved at the top (2.20%: 507 added, 38 resized, none
displaced) and no flop added or removed, the B0 netlist proved equal to A0's, hold cells 0.68% of the top's
cell area, skew 49.7 ps at SS and 54.0 ps at FF, and flat timing setup +24.6 ps at SS and hold +1.1 ps at FF
with 10 ps of uncertainty.
