Feedthrough band, runs segment-trial-1 to top-signoff-6p
=========================================================

The top's first whole sign-off run, ``top-signoff-1``, failed slew on 4,029 pins and setup by 13.7 ps on the
crossings, the 212 um M7 wires that cross one partition from a BUFx12f at the channel edge. Each crossing now
runs through a BUFx16f feedthrough in the band of the partition that it crosses (``doc/spec.rst``, Feedthrough
band). This record covers the trial of one segment, the partition with the band through its sign-off, and the
top routed through the bands.

Segment trial
-------------

Run ``segment-trial-1`` laid nine BUFx16f drivers in a column, each driving a 110 um net up to a BUFx16f
input, routed with the flow's router on M2 to M7 and extracted as sign-off extracts (the kit's RC rules and
sign-off's via resistances). Four of the nets ran 108.8 to 109.1 um on M7:

.. code-block:: text

   segment: n[2] 109.0 um of M7, slew 50.0 ps at the far pin, wire delay 14.5 ps
   segment: n[3] 109.1 um of M7, slew 56.0 ps at the far pin, wire delay 16.5 ps
   segment: n[6] 108.8 um of M7, slew 40.3 ps at the far pin, wire delay 11.4 ps
   segment: n[8] 109.0 um of M7, slew 74.2 ps at the far pin, wire delay 22.5 ps

These nets carried 9.9 to 17.3 fF, 0.09 to 0.16 fF/um, because the trial had few neighbours and no layers
above. The routed crossings of ``top-signoff-1`` carried 0.276 fF/um, so the trial confirms the driver's
strength but not the slew of a crossing in the die. The trial ran while the pins were being laid out, and its
scripts stood in the build folder and are not in the repository. The routed top below gives the real figure.

Partition
---------

The band costs the partition about 336 um2 of cells (the feedthroughs and the stronger output buffers), and
the floorplan sizes the core at 193.05 um for 54.3% at placement (die 197.37 um, 38,955 um2). The crossing pins
and the band's free tracks take all 691 usable M7 tracks over the two channels and 557 of the 767 over the
central column. The partition routes with no violation. The floorplan check passes with the band's rules and
fails on ``tests/cases/floorplan_track_clash.tcl``:

.. code-block:: text

   floorplan_check: FAIL ingress, credit, egress and grant pins on disjoint M7 tracks {egr_flit[2] and ing_flit[2]}
   floorplan_check: FAIL 1248 band pins on the tracks of their sources and sinks, or free ones {feed_north_out[3] not on the track of ing_flit[2]}

The slowest feedthrough takes 90.9 ps from pin to pin at SS on the flow's extraction, against its 100 ps, with
the next segment's 30 fF as its load. The band's own wires, up to 22 um from one pin of a feedthrough to the
other, take about 40 of those 90.9 ps.

Run ``pair-signoff-8`` (commit ``4b3b5da``) was stopped once every check but DRC, mutants and the level checks
had reported. All passed but electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 710 s
           fail slew/func/SS: 15 pins over; worst rebuffer11407/A 0.3148 ns (at most 0.16), rebuffer11324/A 0.2365 ns (at most 0.16)

The pins over are write data that cross from one channel to the bank column on the far side. Once routed in
detail they detour round banks 3 and 7, up to 285 um of M5 and M6 for 82 um between their ends (6.4 kohm and
34.9 fF on the worst). The post-route stage had seen none of them: its extraction, made without the timing
option, annotated no net, so it judged every pin by its pin capacitance alone. Three changes close them:

* the stage extracts for timing, and reads 340.8 ps where sign-off read 330.8 ps;
* it splits a net that no larger driver brings under its target with a BUFx12f halfway between the driver and
  the loads (10 nets in the last layout), and it now takes one library cell of each name, since both corners'
  libraries were loaded and the first resize had stopped it;
* repair on the global routes keeps 40% of the slew limit in hand, not 10%.

``signoff run signoff/ibuf_pair.toml --only electrical`` on the result passed 13 of 13 items. Two runs in
between, at commits ``92c78ec`` and ``031a24b``, were stopped after their post-route stage found the same kind
of pins or stopped on them, before sign-off judged them.

Run ``pair-signoff-9`` is ``signoff run signoff/ibuf_pair.toml --record -j 6`` from a clean checkout of commit
``8eedd08``, built there with ``make gds abstract`` and ``make -f flow/flow.mk eco``. The post-route stage
resized 16 drivers and split 10 nets, and left no pin over its 144 ps target:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2839 s
   PASS  mutants      5 of 5 items passed, 3179 s
   SIGNOFF PASS ibuf_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``pair-signoff-7``, ``e949426``
     - ``pair-signoff-9``, ``8eedd08``
   * - setup at SS
     - +45.7 ps
     - +10.5 ps on a feedthrough (89.5 of 100 ps), +25.2 ps on clocked paths
   * - hold at FF
     - +11.1 ps
     - +9.3 ps
   * - die
     - 195.75 um, 38,318 um2
     - 197.37 um, 38,955 um2
   * - placed cells, cell area
     - 47,727, 6,727 um2
     - 49,400, 7,368 um2
   * - IR drop, clock skew
     - 0.64%, 25 ps
     - 0.65%, 26 ps
   * - power on the workload (estimate)
     - 109.9 mW
     - 113.5 mW

Top
---

The top's columns now stand 40 strap pitches (207.36 um) apart with 197.37 um partitions, so the vertical
channels narrow to 9.990 um. The die is 839.592 x 432.810 um (363,384 um2, inside its goal). Each crossing
port stands on the M7 track of the band pin that it reaches, 2,232 ports get a BUFx16f strip driver, and the 280
spare band inputs of the south row each get a tie cell in the south strip under the pin.

The first route, ``top-route-4`` (commit ``a313165``), left one router violation: two V6 cuts onto band pins on
neighbouring M7 and M6 tracks. The band's pin rows are now ordered so that neighbouring tracks never meet that
way. Its sign-off timing, ``top-signoff-3p``, also found the 280 tie nets open: legalization had drawn their
tie cells from the south strip into the west strip beside the bands, where the router did not reach the band
pins. The tie cells are now fixed under their pins before legalization. Its crossings zigzagged over up to five
M7 tracks, stepping on M6 round the steps from M7 down to the partitions' edge pins, so the edge pins now run
1.536 um into the partition, under eight of the top's M6 tracks (``top-route-5``, commit ``4aff247``). Its
timing checks, ``top-signoff-4p``, stopped after slack and electrical, found 1,714 crossing pins over 120 ps,
nearly as many as before, so the steps were not the main cause.

The last layout, ``top-route-7`` (commit ``e0faf58``), names the tie cells and their nets without brackets,
which sign-off's parasitics had read as bus bits, leaving the tie nets unannotated in ``top-signoff-5p`` even
once they were routed. Its trial global route leaves 3 gcell edges over capacity, against 1 in
``top-route-3``. The route ends with no violation, and the flow's own extraction reads setup +43.1 ps at SS and
hold +9.6 ps at FF.

Run ``top-signoff-6p`` is ``signoff run signoff/sorgue_ibuf.toml --only timing -j 2`` on ``top-route-7``,
with the partition's views from the layout of ``pair-signoff-9``. Setup and hold pass; the three slack items
that failed are the pending rows of ``top-signoff-1``'s setup and hold misses, which nothing fails under now
and which are removed.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 824 s
   FAIL  slack        36 of 39 items passed, 826 s
           fail pending/setup/func/SS: nothing fails under the pending row sorgue_ibuf:slack:setup/func/SS: remove the row
   OPEN  electrical   7 of 13 items passed, 827 s
           fail slew/func/SS: 2295 pins over; worst load_slew9907/A 0.2766 ns (at most 0.16), u_pair1/scan_en 0.2721 ns (at most 0.1592)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at SS, extracted by sign-off
     - ``top-signoff-1``, ``8d7eb12``
     - ``top-signoff-3p``, ``a313165``
     - ``top-signoff-6p``, ``e0faf58``
   * - crossing pins over 160 ps
     - 4,029
     - 0
     - 6
   * - worst crossing slew
     - 472.8 ps
     - 158.6 ps
     - 173.0 ps
   * - crossing pins over 120 ps
     -
     - 1,717
     - 2,194
   * - other pins over 160 ps
     -
     - 12
     - 101
   * - setup
     - -13.7 ps, 6 endpoints
     - met
     - +85.6 ps
   * - hold at FF
     - -2.7 ps, 40 endpoints
     - -6.2 ps, 1 endpoint
     - +15.5 ps
   * - router violations
     - 0
     - 1
     - 0
   * - trial global route
     - 1 gcell edge over
     - 4 gcell edges over
     - 3 gcell edges over

The three segments read from sign-off's extraction of ``top-route-5`` carried 1.4 to 1.7 kohm and 11 to 30
fF, as planned, and yet their far pins read 120 to 175 ps. Of the crossing pins over 120 ps, 983 are band
inputs of the north row, whose segments start at the south row's output buffers (egress, status and
``gnt_ready``), 854 are band inputs of the south row behind the top's strip drivers (ingress of the north
row), and 355 are the north row's ingress pins behind a feedthrough. The other pins over 160 ps
are the scan enable of ``u_pair1`` and the relays beside it (272 ps), repair buffers near them, and the clock
trunk's ``clock_middle`` (242 ps at TT); their cause was not analysed. The same layout's ``top-signoff-5p``
read the same slews before the tie nets were renamed.

Open
----

* The crossings are held to 120 ps, and 2,194 crossing pins miss that, up to 173.0 ps, six of them over the
  160 ps limit of A0. The driver estimate of the plan (about 105 ps for a BUFx16f on 110 um) does not hold in
  the die. Stronger segment drivers (BUFx24) or a second feedthrough in each crossing are still to be tried.
* The scan enable near ``u_pair1`` and the clock trunk exceed 160 ps; not analysed.
* The top's whole sign-off run was not made: DRC, LVS, IR drop, the flat checks and the rest stand as
  ``top-signoff-1`` left them. ``top-signoff-6p`` ran the timing group only, and its clocks, constraint and
  exception checks had not reported when this record was written.
* The segment trial's scripts are not in the repository.
