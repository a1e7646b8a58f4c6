Top scan output wires, runs scan-out-1 to scan-out-3
====================================================

The top's 36 scan outputs leave on the west edge, between y = 178 and 193 um, each through a BUFx2 port buffer
held at its pin. Four come from the top's own chains and 32 from the partitions, whose ``scan_out`` pins sit
on each partition's south edge, 64.6 and 135.3 um from its west corner. In ``release-2`` 16 of these port
buffer inputs read over 160 ps in the slew stage's report, and sign-off read 17, worst 333.3 ps. The B0 ECO
cannot move a cell across a partition, so these wires must meet B0's 120 ps at the top.

Runs ``scan-out-1`` to ``scan-out-3`` took the top from synthesis to GDS in the build folder
``/var/cache/so-build``, on four threads, with the partition views and partition GDS of ``release-2``
copied in. The partition was not built again. The first two runs used earlier, uncommitted forms of the
scripts that the Runs section describes.

Cause
-----

Two kinds of wire missed the limit. The wires from columns 1 to 3 got one BUFx12f in each channel that they
crossed, at a height spread over the row by rank (17 to 150 um). The last span then ran from the first channel
across ``u_pair0`` and up to the port buffer, a bent wire of up to 218 um across and 170 um up:

.. code-block:: text

   scan_out_buffer9550/A                 160.0000  301.5828 -141.5828 (VIOLATED)
   repeated9576: repeater9576 at (218.5, 17.0) to scan_out_buffer9550 at (0.1, 185.2), 47.6 fF, 4.9 kohm

The spans between channels (about 207 um, straight) read 89 to 97 ps. The four scan outputs of ``u_pair0``
ran from its south edge up the west strip, 183 to 259 ps. The slew stage only resized a net that reached a
partition, and a partition pin cannot be resized, so these stayed as routed.

Fix
---

* Placement (``flow/top/place.tcl``) now repeats a channel wire that ends at a port buffer in the west strip
  near the port's height in every channel, so that each span over a partition is straight. The wire climbs to
  that height in the channel next to its driver, from a repeater level with the driver's pin and with one
  more every 100 um (``climb_span``). The crossings are spread 1.536 um apart around the ports' middle
  (``port_wire_pitch``), because a partition leaves the top one M6 track in every 0.768 um.
* The slew stage may split a net that a partition pin drives, where a point halfway along its route lies
  clear of the partitions (``split_point`` in ``flow/procs.tcl``). The straight midpoint is tried first, then
  either L-shaped route. Other nets keep the old rule, and the partition's ECO, which passes no span, is
  unchanged.
* The slew stage takes the scan output wires to 108 ps, B0's 120 ps less the slew margin, before the other
  pins, and repairs in two rounds, each judged on a fresh extraction.

Runs
----

``scan-out-1`` placed the repeaters at the ports' own heights with one repeater on each climb, and the stage
repaired once. The 24 wires shared 18 free M6 tracks over ``u_pair0`` and zigzagged between them, and a
175 um climb read 144 ps, so the worst port buffer input was 137.2 ps. ``scan-out-2`` spread the crossings
and cut the climbs. Its scan output wires met the target, but a scan enable net of the south strip, resized
to 138.5 ps on the old wires, read 168.3 ps once routed and extracted again. ``scan-out-3`` is commit
``a40204b``, which adds the second round:

.. code-block:: text

   place: 149 repeaters in the channels on 83 wires, 24 of them to west ports
   slew: round 1, 10 of 120 scan output wires over 108.0 ps at SS
   slew: scan_out_buffered9570 split by eco_repeater14384 at 0.1 61.3
   slew: round 2, 0 of 126 scan output wires over 108.0 ps at SS
   slew: load_slew9747 resized from BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, worst slew on its net 132.7 ps
   slew: routed, 126 scan output wires, worst 98.8 ps at SS

The trial global route of the placement left one gcell edge a track over its adjusted capacity with free
tracks, in a feedthrough band of the north row, and the route stage's congestion report holds one such edge,
in a band of the south row. The router left 7 violations after two rounds and none once it had routed the 248
nets round them anew. The stages after it left none.

The layout tool reads about 10% less slew on these wires than sign-off, so the table also gives OpenROAD's
reading of the final DEF with the stage's SPEF at SS, with the scan pins free. On ``release-2`` that reading
gives sign-off's 333.3 ps. The timing rows come from ``make -f flow/top.mk timing``, which times one corner at a
time on the stage's SPEF (``TIMING_STAGE=10_slew``) or on the layout tool's own extraction
(``TIMING_STAGE=final``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - ``release-2`` (``87ec494``)
     - ``scan-out-3`` (``a40204b``)
   * - worst scan output buffer input, ``10_slew_end.rpt``
     - 301.6 ps
     - none over 160 ps (98.8 ps in the stage)
   * - worst scan output buffer input, OpenROAD
     - 333.3 ps
     - 112.2 ps
   * - pins over 160 ps that are not crossing pins
     - 16
     - 0
   * - pins over 120 ps that are not crossing pins
     - 418, 35 of them on scan output wires
     - 484, none on scan output wires
   * - crossing pins over 120 ps, over 160 ps
     - 2,184, 6
     - 2,122, 6
   * - setup at SS, hold at FF, ``10_slew`` on its SPEF
     - +20.3 ps, +3.1 ps
     - +25.7 ps, +1.7 ps
   * - setup at SS, hold at FF, ``final``
     - +43.4 ps, -12.6 ps (9 endpoints)
     - +50.3 ps, -12.8 ps (15 endpoints)
   * - router violations, route stage and each later stage
     - 0
     - 0
   * - cells after the slew stage
     - 24,438
     - 24,504

The pin counts come from OpenROAD with every pin held to 120 ps, and a crossing pin is one whose net reaches a
partition's ``feed_``, ``ing_``, ``egr_``, ``qs_``, ``gnt_`` or ``crd_`` pin. The worst scan output buffer
input, ``scan_out_buffer9543/A``, ends a 218 um span across ``u_pair0`` that jogs 8 um down to its port. The
pins over 120 ps that remain are the egress output port nets at 120.0 to 126.7 ps (231, against 141), the scan
enable pins of the strips (195, against 180), repair buffers, hold cells and the clock trunk, all under the 160
ps limit.

Hold on the layout tool's extraction misses on the same register bus relay inputs in both runs, by 12.8 ps at
most. On the stage's SPEF, from OpenROAD's extraction, hold reads +1.7 ps, where ``release-2`` read +3.1 ps
and sign-off +3.0 ps.

Sign-off
--------

Run ``top-signoff-8`` is ``signoff run signoff/sorgue_ibuf.toml -j 12`` at commit ``80836d9`` on the layout
of ``scan-out-3``, without ``--record``. It is the top's first whole sign-off run since ``top-signoff-1`` in
which DRC finished. The run took 148 minutes on 12 cores, most of them in DRC on 740 of the die's 3,696
windows:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3660 s
   OPEN  electrical   7 of 13 items passed, 4139 s
   PASS  slack        36 of 36 items passed, 4139 s
   OPEN  ir           0 of 2 items passed, 6637 s
   PASS  clocks       16 of 16 items passed, 6708 s
   PASS  constrained  19 of 19 items passed, 6710 s
   PASS  routing      5 of 5 items passed, 7831 s
   PASS  drc          3 of 3 items passed, 8869 s
           note: 835944 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sorgue_ibuf: run once with --record, and commit it
   SIGNOFF FAIL sorgue_ibuf (not signed off): 27 passed; failed: record; open: ir, electrical

Setup is +25.6 ps at SS and hold +2.7 ps at TT and +3.2 ps at FF. No router violation, open or short, and
port skew at most 11.9 ps. At SS, 2,118 pins are over their limits: 2,117 crossing pins over 120 ps (worst
166.0 ps on ``u_pair6/ing_flit[179]``, 6 over 160 ps) and the output port ``qs_nonempty[497]`` at 120.6 ps
against its 120 ps, which the slew stage judges against 120 ps with no margin. No scan output wire is among
them. IR reads 2.25% and 2.11% at the partitions' middle nodes as in ``release-2``, the ``tool:`` rows of
``signoff/pending``. The record check fails because the top has no row in ``runs/signoff.csv``: no recorded
run of the top has finished.

The own checks at commit ``ba7185c`` on this run's files all pass (run ``own-scan-out-3``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figure
   * - ``own-flat-timing``
     - setup +24.6 ps at SS, hold +1.7 ps at FF
   * - ``own-skew``
     - 49.7 ps at SS, 53.8 ps at FF over 64,374 registers
   * - ``own-ir``
     - 0.64% (VDD) and 0.61% (VSS) at the top's cells, 0.31% and 0.27% at the partition pins
   * - ``own-hold-area``
     - 2.90% in the partition, 0.41% at the top
   * - ``own-utilization``, ``own-slvt``, ``own-channels``
     - 54.73%, 0% SLVT, 9.990 and 11.718 um
   * - ``own-reset``, ``own-scan``, ``own-crossing-walk``
     - pass, on 36 chains and 4,712 crossings

B0 on this layout
-----------------

Run ``b0-top-4`` is ``make b0-top`` at commit ``ba7185c`` on this layout, with sign-off's parasitics of
``top-signoff-8`` and the B0 partition of ``release-2`` (its ECO run again, with the same 45 cells changed),
then ``signoff run signoff/sorgue_ibuf_b0.toml --only parasitics,corners,slack,electrical,constrained,frozen``:

.. code-block:: text

   b0: 0 displaced, 155 added, 38 resized (0 of them also displaced), 0 removed, 0 added flops
   b0: 193 of 24785 start cells moved, 0.78%
   b0: end, 474 pins over 120 ps at SS, worst 187.4 ps
   PASS  frozen       9 of 9 items passed, 275 s
   OPEN  electrical   7 of 13 items passed, 528 s
           fail slew/func/SS: 2779 pins over; worst u_pair6/ing_flit[179] 0.1681 ns (at most 0.1062)
   PASS  slack        36 of 36 items passed, 528 s
   PASS  constrained  19 of 19 items passed, 2088 s
   SIGNOFF PARTIAL sorgue_ibuf_b0 (not signed off): 5 passed; open: electrical

Setup is +29.4 ps at SS and hold +3.3 ps at TT and +3.9 ps at FF, with B0's 10 ps of hold uncertainty. Of
the 2,779 pins over their limits at SS, 2,494 are crossing pins (worst 168.1 ps); the B0 partition views give
some crossing pins 103.5 to 106.2 ps rather than 120 ps, since the view carries the partition's own limit
less the slew that its wires add. The other 285 reach 149.9 ps: 119 ``egr_flit`` output ports, 112 inputs
of their port buffers, and relay registers, hold cells and the clock trunk's halves. No scan output wire is
among them, where the layout of ``release-2`` left 27, up to 333.4 ps.

Not run
-------

The partition's flow, whose post-route ECO shares ``repair_routed_slew``, was not run again: this layout uses
the partition of ``release-2``. No recorded or release run of the top was made on it.
