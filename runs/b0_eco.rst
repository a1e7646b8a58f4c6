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
