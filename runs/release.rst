Release runs, release-1 to release-7
=====================================

``make signoff`` builds both levels from a clean checkout and runs every sign-off configuration, the own
checks, the proofs and B0. Its steps now run side by side where their inputs allow: the partition's
recording run beside the top's layout, and each B0 ECO on sign-off's parasitics of A0 from a run of the
parasitics check alone. A release run compares its figures with the record, so ``--record`` and
``--release`` cannot share a run. The partition's release run follows its recording run, and the top's runs
beside its recording run, since each takes about two hours.

release-1
---------

Run ``release-1`` is ``make signoff`` from a clean checkout of commit ``d39995f``. It was stopped after the
top's layout, once the faults below were found, and none of its sign-off runs reached a verdict. The
partition's recording run had passed every check that had reported (28 groups, DRC and mutants among them).

* The B0 partition's LEF was never written: the step ran the abstract script without the Liberty file, view
  constraints and test-pin setting that the script has needed since the views of both modes were added
  (``can't read "::env(LIB)"``), so the B0 top could not start. The B0 top's repair would also have stopped on
  its first round, since a top-level port (``egr_flit[1632]``) in the slew report was looked up as a pin.
* The partition's B0 ECO left 5 pins over 120 ps, worst 161.5 ps, on write-data wires that detour round the
  banks, where its buffers stood beside their drivers.
* The top's slew, read on its hold stage with OpenSTA at SS on the flow's extraction, falls in three classes:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - pins
     - cause
   * - crossing pins over their 120 ps
     - 2,169
     - the M7 segments themselves (``doc/spec.rst``, Drivers); 8 of them, the ingress bits 179 and 204 of
       the north row, are over 160 ps, at 161.8 to 170.5 ps
   * - scan enable and repair buffers of the south strip
     - about 260
     - up to 304 ps; the placement prices every wire on M6 and M7, and these short nets run on the low
       layers. The layout tool judges no slew on a net that case analysis holds constant, so its own reports
       never showed them.
   * - clock trunk
     - 1
     - ``clock_middle/A``, 330 ps, one BUFx16f on the 320 um from the root to the trunk's middle

Segment of the worst crossing, ``u_pair5/ing_flit[179]`` (north row ingress behind ``u_pair1``'s band):

.. code-block:: text

   input2243/Y (BUFx16f, strip driver)      slew  28.5 ps
   u_pair1/feed_north_in[180]                slew 116.6 ps   98 um, 32.5 fF
   u_pair1/feed_north_out[180] (view)        slew  95.9 ps   at 43.7 fF
   u_pair5/ing_flit[179]                     slew 166.9 ps   1.42 kohm, 30.1 fF of wire, 9.7 fF pin

Fixes
-----

* The top gets a slew stage after hold repair (``flow/top/slew.tcl``, stage ``10_slew``), which times the
  routed top on OpenROAD's extraction with the scan pins free, resizes each driver over 144 ps, and splits
  a net halfway where the net neither reaches a partition nor spans more than 100 um. Run ``slew-trial-1``
  ran it on the hold stage of ``release-1``: 2,508 pins over 144 ps before, of which 2,178 crossing pins and
  3 on the clock tree were left alone, and 25 cells changed. Afterwards no scan enable pin was over 160 ps;
  13 inputs of the scan output buffers at the west edge (up to 276.9 ps) and one channel repeater (164.6 ps)
  remained. These are the last spans of channel wires to the west edge, which cross a whole partition
  column, about 210 um, where no row takes a buffer. A first version of the split drew a buffer over a
  partition to 395 ps, so such nets are now only resized.
* The clock trunk gets three repeaters 80 um apart from the root to its middle (``flow/top/cts.tcl``). In the
  trial layout of commit ``e738ad9`` the middle then read under 144 ps and ``clock_half0/A`` 157.1 ps.
* The B0 partition's LEF step gets the inputs of the abstract script, the B0 repair takes top-level ports,
  leaves loads under dont_touch on their driver, and places a buffer halfway between the driver and its loads
  where that point is clear of the macros. On the partition of ``release-1`` that left 2 pins over 120 ps,
  worst 140.3 ps, after three rounds that took the pins over the target from 54 to 27 to 10, so the partition
  now runs up to five rounds and the top three.
* The partition's post-route repair and the top's slew stage share one procedure (``flow/procs.tcl``). On the
  partition of ``release-1`` the shared version gave the same ECO layout, netlist and views byte for byte.

release-2
---------

Run ``release-2`` is ``make signoff`` from a clean checkout of commit ``87ec494``, on 15 cores with 47 GB of
memory. Both levels were built from the RTL to GDS in 29 minutes: the partition in 6, sign-off's parasitics
of it in 13, which the views wait for, and the views and the top in 10. The partition's layout, netlist and figures
equal those of ``pair-signoff-9`` (commit ``8eedd08``), so its record in ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF PASS, 28 checks
     - setup +10.5 ps at SS, hold +9.3 ps at FF, IR 0.65%, skew 26.0 ps
   * - ``ibuf_pair``, ``--release``
     - SIGNOFF PASS, 29 checks
     - the record check among them
   * - ``ibuf_pair_b0``, ``--record``
     - SIGNOFF PASS, 29 checks
     - run again at ``4ff3922``, see below
   * - ``sorgue_ibuf``, ``--record``
     - stopped
     - 25 checks passed, electrical open, IR failed; DRC, routing, goals and the record had not reported
   * - ``sorgue_ibuf``, ``--release``
     - not run
     - stopped by the lack of memory, see below
   * - ``sorgue_ibuf_b0``
     - stopped
     - the B0 ECO stopped on a script fault, see below

The top's recording and release runs, started side by side beside the B0 top's ECO and the partition's
runs, were stopped by the kernel for lack of memory 35 minutes in (each held about 10 GB, ``dmesg``:
``Out of memory: Killed process ... (python3)``). The top's recording run was started again alone on the
same layout at the same commit. Its checks reported as below before it was stopped at 22:22, once its DRC
had judged 115 of 740 windows in 85 minutes, which put the whole deck near seven more hours at four cores:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3067 s
   OPEN  electrical   7 of 13 items passed, 3067 s
           fail slew/func/SS: 2197 pins over; worst scan_out_buffer9550/A 0.3333 ns (at most 0.16)
   PASS  lvs          7 of 7 items passed, 3462 s
   PASS  clocks       16 of 16 items passed, 5621 s
   PASS  constrained  19 of 19 items passed, 5624 s
   FAIL  ir           0 of 2 items passed, 6230 s
           fail drop/VDD: 2.2524 % (at most 1.8), 15.8 mV at u_pair2 (529.533, 111.184)
           fail drop/VSS: 2.1103 % (at most 1.8), 14.8 mV at u_pair0 (114.813, 110.48) [open: tool: ...]

A run of the DRC check alone on eight cores (``--only drc``, from 22:22) had judged 89 of the 740 windows
when it was stopped an hour later, so the top's DRC was not judged in this session. Sign-off counts the
kit's own markers of a stock block apart from violations, and these partial windows were not read for a
verdict.

Setup is +20.7 ps at SS, on ``gnt_valid[3]`` into ``u_pair1``, and hold +3.0 ps at FF in the functional mode. The 2,197 pins over their slew
limits at SS are 2,181 crossing pins over their 120 ps (worst 164.9 ps, 6 over 160 ps) and 17 inputs of the
scan output buffers (worst 333.3 ps). The scan enable nets and the clock trunk no longer appear. Both IR
misses lie at a partition's middle node, where the check draws the partition's whole current (the ``tool:``
row of ``signoff/pending``); the VDD miss is new with this layout's current, since the VDD row had been
dropped when ``top-ir-2`` read 1.78%.

The B0 top's ECO stopped in its first round on a fault of the shared procedure that finds a top-level port's
net (fixed in ``3e6a025``). It was run again with that commit's scripts on the A0 top of ``release-2``:

.. code-block:: text

   b0: start, 2936 pins over 120 ps at SS, worst 301.6 ps
   b0: start, fast hold worst -5.0 ps
   b0: round 1, 4189 pins over 108.0 ps at SS
   b0: round 2, 629 pins over 108.0 ps at SS
   b0: round 3, 614 pins over 108.0 ps at SS
   b0: 175 of 24719 start cells moved, 0.71%
   b0: end, slow setup worst 40.2 ps
   b0: end, fast hold worst -8.9 ps
   b0: end, 355 pins over 120 ps at SS, worst 435.7 ps

The crossings cannot reach 120 ps by resizing (``doc/spec.rst``, Drivers), and the scan output wires, which
the ECO may only resize, read up to 435.7 ps. Hold at FF ends at -8.9 ps on the flow's extraction.

The B0 sign-off configurations still held the partition's port budgets and loads from before the feedthrough
band, mutant exclusions that the A0 configurations had dropped, and a crossing entry for the partitions' scan
outputs that the views now time, so the B0 top's crossings check failed on it. Commit ``4ff3922`` brings
them to A0's. ``signoff run signoff/ibuf_pair_b0.toml --record`` at that commit, on the B0 partition of
``release-2``, gave SIGNOFF PASS with 29 checks: setup +10.5 ps at SS, hold +4.3 ps at FF with 10 ps of
uncertainty, no pin over 120 ps, 33 cells added and 12 resized (0.09% of the partition's cells). The B0 top's
sign-off run at that commit ran out of memory beside the A0 top's, and was started again without DRC and the
function checks that B0 does not change (``--only``); its result is below.

The B0 top's sign-off at ``4ff3922``, without DRC and the function checks that B0 leaves as A0's, read:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 551 s
   PASS  slack        36 of 36 items passed, 1660 s
   FAIL  electrical   7 of 13 items passed, 1660 s
           fail slew/func/SS: 2738 pins over; worst scan_out_buffer9550/A 0.3334 ns (at most 0.12)

Clocks, exceptions, sdc, lvs and power passed too, and constrained failed: the 32 partition scan outputs
stood unconstrained in shift mode, since the partition's B0 timing views were written under the functional
case analysis and carried no ``scan_out`` arc. ``eco/handoff.tcl`` now leaves the test pins free for these
views (commit ``f20fb68``), and the SS view written again carries the arcs; the B0 top was not signed off
again with them. IR and routing had not reported when this record was written.

Setup is +17.4 ps at SS, on ``gnt_valid[3]`` into ``u_pair1``, and hold +3.0 ps at FF with B0's 10 ps of hold uncertainty, so the flow's own
extraction, which read -8.9 ps at the end of the ECO, was pessimistic here. Of the pins over 120 ps, 2,526
are crossing pins (worst 167.0 ps), 27 inputs of the scan output buffers (worst 333.4 ps), and 186 others up
to 157.0 ps: the clock trunk's halves, which B0 keeps as A0 left them, and scan enable pins of the south strip.

The B0 partition's views were written again with ``eco/handoff.tcl`` of ``f20fb68`` on the same B0 layout,
and the B0 top's ECO run again on them (run ``b0-top-3``, the scripts of ``4ff3922``): 137 cells added and
38 resized (175 of 24,719 moved, 0.71%), 366 pins over 120 ps at the flow's count. Its sign-off run with
``--only parasitics,corners,slack,electrical,constrained`` then passed the constrained check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 814 s
   FAIL  electrical   7 of 13 items passed, 814 s
           fail slew/func/SS: 2744 pins over; worst scan_out_buffer9550/A 0.3334 ns (at most 0.12)
   PASS  constrained  19 of 19 items passed, 6121 s
   figures: period_ns=1.0667 setup_slack_ns=0.0174 hold_slack_ns=0.002976 timed_endpoints=38970

With the scan arcs in the views, setup at SS stays at +17.4 ps, on ``gnt_valid[3]`` into ``u_pair1``, and
hold at +3.0 ps at FF.

An earlier edition of this record and of the README gave the top's setup as +103.0 ps in A0 and +103.2 ps in
B0. Those were the first lines of sign-off's timing table (``timing/func/SS/sta.tsv``), which is not sorted by
slack, and belong to a register path of ``axil_clk``. The worst setup paths are the grant inputs into the
partitions, at +20.7 ps in A0 and +17.4 ps in B0, as the figures line of the B0 run above gives.

Hand-off views
--------------

``make handoff`` wrote the views of both revisions and both levels from the layouts above into
``build/handoff``: for each, the GDS, the LEF, Liberty and SPEF at SS, TT and FF, the netlist, and the SDC of
each mode. The B0 top's views are of the layout of the ECO run at ``3e6a025``.

Own checks
----------

``make own-checks`` at ``87ec494`` read the layouts of ``release-2`` and the parasitics and power that the
top's stopped recording run had written: 9 passed and one failed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figure
   * - ``own-utilization``
     - 54.73% of the 193.05 um core
   * - ``own-slvt``
     - 0% SLVT at both levels (LVT 19.10% in the partition, 1.78% at the top)
   * - ``own-hold-area``
     - 2.90% in the partition, 0.37% at the top
   * - ``own-channels``
     - 9.990 um between columns, 11.718 um between the rows
   * - ``own-skew``
     - 49.5 ps at SS and 52.9 ps at FF over 64,374 registers
   * - ``own-flat-timing``
     - FAIL: setup +24.6 ps; hold -12.3 ps at FF on 353 top inputs into partition registers
   * - ``own-reset``, ``own-scan``
     - pass, in three release orders and on 36 chains
   * - ``own-ir``
     - 0.64% (VDD) and 0.60% (VSS) at the top's cells, 0.31% and 0.27% at the partition pins
   * - ``own-crossing-walk``
     - 4,712 crossings walked with a one and a zero on the routed netlists, no wrong step

``make b0-checks`` at ``4ff3922`` on the B0 layouts: the partition moved 45 of 49,400 cells (0.09%: 33
added, 12 resized, none displaced) and the top 175 of 24,719 (0.71%), with no flop added or removed; both B0
netlists were proved equal to A0's; hold cells are 2.90% and 0.62%; skew through the hierarchy is 49.5 ps at
SS. Flat timing fails hold at FF with B0's uncertainty, -18.4 ps on 775 endpoints, the same inputs as in A0.

The flat checks have since counted the port budgets from the top's own registers, as the top's sign-off does,
and on these layouts read hold at +3.1 ps in A0 and -1.7 ps in B0 (``runs/flat_hold.rst``).

release-3
---------

Run ``release-3`` is ``make signoff`` from a clean checkout of commit ``c0ff704``, on 15 cores with 47 GB of
memory, from 09:35. Synthesis, the partition's layout and its post-route ECO to GDS took 7 minutes, sign-off's
parasitics of the partition 14, and the views and the top to GDS 15 more, so the top's GDS was written at
10:10 and the B0 top's at 10:29. Both layouts, netlists and figures equal those of ``release-2`` (partition)
and ``scan-out-3`` (top), so the partition's records in ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF PASS, 28 checks
     - setup +10.5 ps at SS, hold +9.3 ps at FF, 47 minutes at 6 cores
   * - ``ibuf_pair``, ``--release``
     - SIGNOFF PASS, 29 checks
     - the record check among them; started by hand (``make so-pair-release``) beside the B0 partition's run
   * - ``ibuf_pair_b0``, ``--record``
     - SIGNOFF PASS, 29 checks
     - hold +4.3 ps at FF with 10 ps of uncertainty, 45 cells moved (0.09%)
   * - ``sorgue_ibuf``, ``--record``
     - SIGNOFF OPEN, 27 checks pass
     - open: electrical and IR, each on its ``signoff/pending`` rows; DRC, routing and LVS pass; 3 h 16 min at
       7 cores
   * - ``sorgue_ibuf``, ``--release``
     - SIGNOFF FAIL, 28 checks pass
     - failed under the release bars: electrical, ir; the record check PASS; started by hand at 14:33 on 10
       cores, once the recording run had written its row
   * - ``sorgue_ibuf_b0``, ``--record``
     - SIGNOFF FAIL, 28 checks pass
     - failed: IR, which had no pending row for the B0 top; open: electrical; 3 h 15 min at 7 cores

Release 1.0 is tagged ``v1.0`` at the commit that records this run. Its code, constraints and scripts are
those of ``c0ff704``; it adds the records, the pending rows that the B0 top's IR check showed missing, and the
documents.

``make signoff`` ended at 14:40 after 5 hours 5 minutes with ``signoff: failed: sorgue_ibuf_b0``. The own
checks passed, 10 of 10, and so did the B0 checks, 5 of 5, and the proof of the reset copy. The two top runs
ran side by side after both partition runs, each at 7 cores, and their DRC took two and a half hours of it
(740 windows each, about 5 a minute). They held up to 15 GB each, and a third sign-off run started beside
them was stopped by the kernel for lack of memory while both top runs went on.

.. code-block:: text

   SIGNOFF PASS ibuf_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibuf_pair_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 11738 s
           note: the deck ran on 740 of the die's 3696 windows; --seed draws others
   SIGNOFF OPEN sorgue_ibuf (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir           0 of 2 items passed, 4536 s
           fail drop/VDD: 2.2527 % (at most 1.8), 15.8 mV at u_pair2 (529.533, 111.184)
           fail drop/VSS: 2.1104 % (at most 1.8), 14.8 mV at u_pair0 (114.813, 110.48)
   SIGNOFF FAIL sorgue_ibuf_b0 (not signed off): 28 passed; failed: ir; open: electrical; not applicable: antenna, rebuilt, faults, record

The top's layout and figures equal those of ``top-signoff-8``, and the same 2,118 pins are over their slew
limits at SS, 2,117 of them crossing pins. The B0 top equals ``b0-top-4``, with 193 of 24,785 cells moved
(0.78%) and 2,779 pins over their limits at SS. Sign-off's worst paths of the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - A0
     - B0, 10 ps of hold uncertainty
   * - setup at SS
     - +25.6 ps, ``u_reset.restart_hold`` to ``u_relay3.cfg_rst_n``
     - +29.4 ps, ``gnt_queue[25]`` into ``u_pair2``
   * - hold at TT
     - +2.7 ps, ``u_pair7/sts_rdata[31]`` to ``u_relay7.rdata[31]``
     - +3.3 ps, ``u_pair6/sts_rdata[29]`` to ``u_relay6.rdata[29]``
   * - hold at FF
     - +3.2 ps, ``u_pair4/sts_rdata[28]`` to ``u_relay4.rdata[28]``
     - +3.9 ps, ``u_pair3/sts_rdata[31]`` to ``u_relay3.rdata[31]``
   * - output hold at FF
     - +51.9 ps, ``egr_flit[3998]``
     - +46.9 ps, ``egr_flit[3998]``

This is the B0 top's first run with the IR check, which reads the A0 figures, since B0 keeps the grid and
the partitions' currents. The check draws each partition's current at one node (the ``tool:`` rows), and the
rows for the B0 configuration were missing, so the B0 top failed where A0's is open. The rows are now in
``signoff/pending``; the run was not repeated with them. Sign-off 1.6d, on which these runs were made, reads
the same single node as the earlier versions did.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - own check
     - A0
     - B0
   * - ``own-utilization``
     - 54.73% of the 193.05 um core
     -
   * - ``own-hold-area``
     - 2.90% in the partition, 0.41% at the top
     - 2.90% in the partition, 0.69% at the top
   * - ``own-skew``
     - 49.7 ps at SS, 53.8 ps at FF over 64,374 registers
     - 49.7 ps at SS, 54.1 ps at FF
   * - ``own-flat-timing``
     - setup +24.6 ps at SS, hold +1.7 ps at FF, 158,377 endpoints
     - setup +24.6 ps, hold +1.1 ps with 10 ps of uncertainty
   * - ``own-ir``
     - 0.64% (VDD) and 0.61% (VSS) at the top's cells, 0.31% and 0.27% at the partition pins
     -
   * - cells moved, flops
     -
     - 45 of 49,400 in the partition (0.09%), 193 of 24,785 at the top, no flop added or removed
   * - equivalence with A0
     -
     - proved at both levels

SLVT, channels, reset, scan and the crossing walk passed as in ``release-2``. B0's flat hold, which missed by
1.7 ps on the layouts of ``release-2`` (``runs/flat_hold.rst``), passes here at +1.1 ps on the layouts of
``scan-out-3``, so its row left ``signoff/pending``.

The top's release run (``signoff run signoff/sorgue_ibuf.toml --release -j 10``) on the same build ended:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3093 s
   FAIL  ir           0 of 2 items passed, 5533 s
   PASS  drc          3 of 3 items passed, 8854 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL sorgue_ibuf (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna,

Under the release bars an item on the pending list fails, so the top's release run fails on the items that
the recording run left open.

release-4
---------

Run ``release-4`` is ``make signoff`` from a clean checkout of commit ``175a180``, on 15 cores with 47 GB of
memory, from 17:54. The top's slew stage now aims at B0's 120 ps, judges an output port's net at the port, and
the clock trunk is repeated to its halves and north taps (``runs/top_slew.rst``); the partition and the B0
ECO scripts are those of ``release-3`` and ``86e2b49``. The partition's GDS was written at 18:03, its
parasitics at 18:18, the top's GDS at 18:38, and the B0 top's at 18:57; the layouts shared the cores with
other runs until 19:00. The partition's layout and netlist equal those of ``release-3``, and the top's
figures those of ``slew-b0-1``. The top runs started at 19:36, once both partition runs had ended.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF PASS, 28 checks
     - setup +10.5 ps at SS, hold +9.3 ps at FF, as in ``release-3``
   * - ``ibuf_pair_b0``, ``--record``
     - SIGNOFF PASS, 29 checks
     - hold +4.3 ps at FF with 10 ps of uncertainty
   * - ``sorgue_ibuf``, ``--record``
     - SIGNOFF OPEN, 27 checks pass
     - open: electrical and IR, each on its ``signoff/pending`` rows; DRC (740 windows), routing and LVS pass;
       3 h 18 min at 7 cores
   * - ``sorgue_ibuf_b0``, ``--record``
     - SIGNOFF OPEN, 28 checks pass
     - open: electrical and IR on their pending rows; frozen, DRC, routing and LVS pass; the B0 top's first
       run with no failed check

``make handoff`` wrote the views of both revisions and both levels from these layouts into ``build/handoff``
(44 files: for each, the GDS, the LEF, Liberty and SPEF at SS, TT and FF, the netlist and the SDC of each
mode), while the top runs went on.

No release run was made on this build: the top's takes about two and a half hours after its recording run,
which did not fit the session. The partition's code and layout equal those of ``release-3``, whose release
run passed.

``make signoff`` ended at 23:00 after 5 hours 6 minutes with ``signoff: failed: own-checks b0-checks``:
both top runs ended SIGNOFF OPEN, and the flat timing check failed hold in A0 and in B0, as below. The two top
runs ran side by side at 7 cores each; their DRC took 3 h 18 min of it.

.. code-block:: text

   SIGNOFF PASS ibuf_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibuf_pair_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 11879 s
   OPEN  ir           0 of 2 items passed, 5374 s
           fail drop/VDD: 2.2526 % (at most 1.8), 15.8 mV at u_pair2 (529.533, 111.184)
   OPEN  electrical   7 of 13 items passed, 2985 s
           fail slew/func/SS: 1871 pins over; worst u_pair6/ing_flit[204] 0.1661 ns (at most 0.12), u_pair7/ing_flit[179] 0.1654 ns (at most 0.12)
   SIGNOFF OPEN sorgue_ibuf (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 11936 s
   OPEN  electrical   7 of 13 items passed, 1723 s
           fail slew/func/SS: 2334 pins over; worst u_pair6/ing_flit[204] 0.1679 ns (at most 0.1058), u_pair7/ing_flit[179] 0.1675 ns (at most 0.1062)
   SIGNOFF OPEN sorgue_ibuf_b0 (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

The B0 top ECO on the new A0 top moved 414 of 24,954 cells (1.66%: 403 added, 11 resized, none displaced).
Its own count after the ECO, 119 pins over 120 ps with the scan output wires up to 187.8 ps, comes from the
layout tool's own extraction in its later rounds: on sign-off's extraction at its start the scan output
wires read at most 109.2 ps, their routes are unchanged, and sign-off finds none of them over 120 ps. The top's flow
reads its extraction with OpenROAD for this reason (``flow/top/extract.tcl``); the B0 ECO does not yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, functional mode
     - A0
     - B0, 10 ps of hold uncertainty
   * - pins over their slew limits at SS
     - 1,871, all crossing pins; worst 166.1 ps, 6 over 160 ps
     - 2,334: 2,333 on the crossings (worst 167.9 ps) and ``u_relay2.rdata[9]/SE`` at 127.4 ps
   * - at TT, at FF
     - 409, 208
     - 1,152 (the scan enable at 121.1 ps among them), 737
   * - setup at SS
     - +18.1 ps, ``gnt_valid[3]`` into ``u_pair1`` (+25.6 ps in ``release-3``)
     - +15.0 ps, the same path
   * - hold at TT, at FF
     - +4.6 ps, +3.2 ps; output hold at FF +48.8 ps
     - +8.2 ps, +2.4 ps (``ing_flit[75]`` into ``u_pair0``); output hold at FF +43.9 ps
   * - IR drop at the partitions' middle nodes (``tool:`` rows)
     - 2.25% VDD, 2.11% VSS
     - the same

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - own check
     - A0
     - B0
   * - ``own-utilization``
     - 54.73% of the 193.05 um core
     -
   * - ``own-hold-area``
     - 2.90% in the partition, 0.76% at the top
     - 2.90% in the partition, 1.49% at the top
   * - ``own-skew``
     - 52.0 ps at SS, 50.8 ps at FF over 64,374 registers
     - the same
   * - ``own-flat-timing``
     - FAIL: setup +12.5 ps at SS; hold -5.2 ps at FF on 226 egress output ports
     - FAIL: setup +12.6 ps; hold -10.1 ps at FF on 566 endpoints, 555 of them at the top
   * - ``own-ir``
     - 0.66% (VDD) and 0.61% (VSS) at the top's cells, 0.31% and 0.27% at the partition pins
     -
   * - cells moved, flops
     -
     - 45 of 49,400 in the partition (0.09%), 414 of 24,954 at the top (1.66%: 403 added, 11 resized), no flop
       added or removed
   * - equivalence with A0
     -
     - proved at both levels

SLVT, channels, reset (three release orders), scan (36 chains) and the crossing walk (4,712 crossings)
passed. The proof of the reset copy passed.

Flat hold at FF fails on the egress output ports, worst ``u_egress.egr_flit[3891]`` to ``egr_flit[3891]``,
-5.2 ps in A0, where sign-off's output hold reads the same port at +48.8 ps. The flat check counts a port's
budget from the mean clock arrival of the top's own registers (``runs/flat_hold.rst``), which the repeated
trunk moved from 487.4 to 500.5 ps at FF, and in ``release-3`` it passed at +1.7 ps. Why the two readings of
the same path differ by 54 ps was not traced in this run; the miss is listed in ``signoff/pending`` and the
README.


release-5
---------

Run ``release-5`` is ``make signoff`` from a clean checkout of commit ``7d058c7``, the first with the mark for
a bad sideband flit and the reset copy loaded at ``axil_clk`` edges. It was stopped before the top's sign-off
and is no record. Two findings stopped it, the first from CI on the same commit:

* The own utilization check at placement read 55.07% of a 193.59 um core, over 54% within one point: the
  netlist with the marks grew by 22% in placement, and the floorplan allowed 17%.
* The B0 partition's sign-off missed setup by 9.5 ps from ``crd_vl`` to ``vl_used``: each of the five rounds
  of the B0 partition ECO put one more BUFx4 ahead of the free loads of ``net588``, whose pin over the target
  was the input of a held port buffer (``output588/A``, 118.7 ps). The five buffers took 205 ps.

Commit ``dfb1628`` allowed 24.5% of growth, and buffers only where a free load is over the target.

release-6
---------

Run ``release-6`` is ``make signoff`` from a clean checkout of commit ``e99903b`` on 15 cores with 47 GB of
memory, from 08:19 to 11:25. It ended with ``signoff: failed: ibuf_pair ibuf_pair_b0 sorgue_ibuf_b0
b0-checks sorgue_ibuf own-checks``. Its build is no longer at hand, so only the figures below, read from its
logs at the time, remain, and its pictures were not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF FAIL, 27 checks pass
     - goals: die 40,028 um2 over 39,300 (core 195.75 um). Setup +17.0 ps at SS
       (``feed_north_in[85]`` to ``feed_north_out[85]``), +57.2 ps inside; hold +10.2 ps at FF; slew worst
       86.0 ps; IR 0.644% and 0.630%; power 113.3 mW; port skew 16.0 ps; coverage 100% and 98.14%; mutants
       pass
   * - ``ibuf_pair_b0``, ``--record``
     - SIGNOFF FAIL, 28 checks pass
     - goals: the same die. Hold +6.2 ps at FF, worst slew 113.7 ps (``output943/A``), 13 cells moved (0.03%)
   * - ``sorgue_ibuf``, ``--record``
     - SIGNOFF FAIL, 24 checks pass
     - setup -25.3 ps at SS from ``gnt_valid[1]`` into ``u_pair0`` (533 ps outside, the port's BUFx16f,
       ``u_pair4``'s feedthrough 105.8 ps, a 33.9 ps segment at 114.5 ps of slew); levels (the partition
       failed); goals: die 369,100 um2 over 368,500; slew over limits on 1,823 pins at SS (worst
       ``u_pair6/ing_flit[173]``, 172.4 ps), 506 at TT, 217 at FF, the same in shift; IR VDD 2.38% at
       ``u_pair1`` (``tool:`` row) and VSS 1.23%, which passes. Hold +1.7 ps at FF, +13.0 ps at TT. DRC (5,426
       s), LVS, routing, equivalence, clocks and power (927.9 mW) pass
   * - ``sorgue_ibuf_b0``, ``--record``
     - killed
     - killed by the kernel for memory at about 09:25, after its mutants, while the A0 top's run held the rest
       of the 47 GB (the B0 run's largest process held 23 GB)

The B0 top ECO took setup from -42.1 to -11.4 ps and hold from -13.4 to -1.7 ps at its own count, with 86 pins
left over 120 ps (worst 200.8 ps), adding 4,151 cells and resizing 12 (15.26% of the top's cells, which has
no limit at the top); the B0 partition ECO moved 0.03%. Equivalence with A0 was proved at both levels. Hold
cells were 9.31% of the B0 top's cell area and 2.71% of the partition's; skew 78.8 ps at SS and 65.0 ps at
FF. B0 flat timing failed setup -32.2 ps (5 endpoints, the grant path above) and hold -1.4 ps at FF (15
endpoints, ``ing_flit[127]`` into ``u_pair0``).

Own checks on A0: 9 of 10 pass. Flat timing fails setup -32.2 ps at SS (5 endpoints, the same grant path);
hold passes at +1.1 ps at FF, so the egress output hold miss of ``release-4`` is gone. Skew 78.7 ps at SS
and 64.9 ps at FF; hold cells 2.16% at the top and 2.71% in the partition; utilization 53.60% of the 195.75
um core; SLVT, channels, reset, scan (36 chains, 64,423 flops) and the crossing walk (4,712 crossings) pass.
The top's IR check at the SS corner's 0.63 V passes: VDD 0.32% at the partition pins and 0.82% at the top's
cells (``output7863``), VSS 0.40% and 0.69% (``input2544``), from 113.25 mW a partition and 21.89 mW of top
cells at the typical corner. The reset copy proof passes.

Diagnosis: the partition's core, sized for all of placement's growth, made the partition die and the top die
miss their goals, and the grant path from the north edge into the south row misses setup where ``release-4``
(core 193.05 um) had +18.1 ps. Commits ``6a0573b`` (core 193.86 um, the B0 top's run after the A0 top's) and
``c24cb91`` (32 ps more of the grant budget outside the partition) follow.

release-7
---------

Run ``release-7`` is ``make signoff`` from a clean checkout of commit ``c24cb91`` on 15 cores with 47 GB of
memory, from 16:13: the partition's core at 193.86 um (die 39,275 um2), the grants' outside budget at 760 ps,
and the B0 top's sign-off after the A0 top's. Every A0 step ran at that commit. The B0 partition's sign-off
failed electrical by 0.2 ps (``rebuffer2884/A`` 120.2 ps against 120 ps), a pin that the B0 ECO had left over
its target for five rounds, because the repair read the global route's estimate and not the round's
extraction. With that mended (``0493d4d``), the B0 partition ECO, its views and the B0 top ECO were made
again in the same build, and both B0 sign-off runs read their results; the B0 top's run started once the A0
top's had ended, as the makefile orders.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF PASS, 28 checks
     - setup +13.3 ps at SS, hold +0.5 ps at FF (``ing_flit[519]``), die 39,275 um2, IR 0.63% and 0.65%,
       skew 25.1 ps, port skew 16.3 ps, power 113.1 mW, coverage 100% and 98.1%, mutants 26 of 30
   * - ``ibuf_pair_b0``, ``--record`` (``0493d4d``)
     - SIGNOFF PASS, 29 checks
     - setup +13.3 ps, hold +6.9 ps at FF with 10 ps of uncertainty; 18 cells moved (0.04%), no pin over
       108 ps at the ECO's own count (worst 107.0 ps)
   * - ``sorgue_ibuf``, ``--record``
     - SIGNOFF FAIL, 26 checks pass
     - failed: setup -5.0 ps at SS, one endpoint (``gnt_queue[19]`` into ``u_pair1/gnt_queue[9]``, through
       ``u_pair5``'s feedthrough), next worst +11.3 ps; open: slew on 2,071 crossing pins at SS (1,608 band
       inputs, 459 ingress pins, 4 grant pins; worst ``u_pair7/ing_flit[167]`` 173.7 ps, 3 over 160 ps), 492 at
       TT, 252 at FF, the same in shift; IR at the partitions' middle nodes 2.36% (VDD, ``u_pair1``) and 1.84%
       (VSS, ``u_pair0``), the ``tool:`` rows. Hold +2.5 ps, die 364,869 um2 (840.402 x 434.160 um), power
       926.8 mW; levels, goals, DRC (3,512 s), LVS and routing pass
   * - ``sorgue_ibuf_b0``, ``--record`` (``0493d4d``)
     - SIGNOFF FAIL, 27 checks pass
     - failed: setup -8.4 ps at SS on the same grant endpoint; open: slew on 2,585 pins at SS against the B0
       views' 104.8 to 120 ps (2,055 band inputs, 517 ingress pins, 7 grant and south band pins, 4 egress
       register inputs at the end of a crossing up to 126.0 ps, and 2 scan output buffers,
       ``scan_out_buffer9547/A`` at 132.7 ps), 1,403 at TT, 985 at FF, the same in shift; IR as in A0. Hold
       +3.5 ps with 10 ps of uncertainty; frozen, DRC, LVS and routing pass

The grant path at the top: the port's BUFx12f takes 24.3 ps, ``u_pair5``'s feedthrough 84.1 ps and the last
segment 26.6 ps, 143 ps against the crossing's 195 ps of shares, but the partition's view adds its setup time
at the pin, and inside the partition the path held four hold cells behind its port buffer (145 ps at SS, 31
ps of hold slack at FF), padded for an outside minimum of 0. Every other size of the port's buffer read worse
(a larger one loads the port more). A later clock at ``u_pair1`` would break its ingress hold (+3.4 ps at FF at the flow's count).
Commit ``3bb6ec8`` moves the grants' hold padding of the north row to the top.

Own checks on A0: 9 of 10 pass. Flat timing fails setup, -8.7 ps at SS on the same endpoint (1 of 158,763);
hold passes at +1.1 ps at FF. Utilization 54.68% of the 193.86 um core at placement; SLVT 0%; hold cells
2.48% of the partition's cell area and 1.45% of the top's; channels 9.180 um between columns and 11.484 um
between the rows; skew 51.9 ps at SS and 40.5 ps at FF over 64,423 registers; reset, scan (36 chains) and the
crossing walk (4,712 crossings) pass. The top's IR check at 0.63 V passes: VDD 0.33% at the partition pins and
0.82% at the top's cells (``input1887``), VSS 0.33% and 0.77% (``input2526``), from 113.15 mW a partition
and 21.63 mW of top cells at the typical corner. The reset copy proof passes.

The B0 top ECO moved 563 of 25,585 cells (2.20%: 556 added, 7 resized) and read hold -2.9 ps at its own
count, where sign-off reads +3.5 ps. B0 checks: 4 of 5 pass. The partition's ECO moved 18 of 50,333 cells
(0.04%), with no flop added or removed at either level; B0 equals A0 at both levels; hold cells are 2.49% of
the partition's cell area and 2.45% of the top's; skew 51.9 ps at SS and 40.5 ps at FF. Flat timing fails
setup -7.6 ps at SS on the same endpoint and passes hold at +1.4 ps at FF.

``make signoff`` ended at 18:57, 2 hours 44 minutes after its start, with ``signoff: failed: ibuf_pair_b0
sorgue_ibuf own-checks sorgue_ibuf_b0 b0-checks``; its ``ibuf_pair_b0`` entry is the B0 partition's run on
the ECO of ``c24cb91``, which was stopped once it had failed electrical and which the run on the ECO of
``0493d4d`` replaced. ``.ci/run`` passed at ``0493d4d`` in a clean clone with an empty HOME, in 1,168 s
beside these runs.

release-8
---------

Run ``release-8`` is ``make signoff`` from a clean checkout of commit ``3bb6ec8``, from 18:31, which moved the
grants' hold padding of the north row from the partition to the top: 25 ps of minimum outside delay at the
partition's grant inputs in both modes. It was stopped at 19:04, once the top's layout and both partition
sign-off runs had shown:

* The partition signed off (setup and hold pass, ``sdc`` and ``constrained`` pass with the new budgets). The
  top's hold stage added 316 cells, and the grant paths into the south row no longer led the top's setup.
* The top's flow read setup -10.4 ps at SS, against -5.8 ps in ``release-7`` at the same count, on the north
  row's ingress: ``ing_flit[3627]`` through ``u_pair2``'s feedthrough (106.7 ps) into ``u_pair6``, with 6
  endpoints failing. The crossing's own parts took 178 ps of its 195 ps of shares.
* The B0 partition's sign-off failed slew on two held port buffers, ``output591/A`` at 136.6 ps and
  ``output589/A`` at 133.7 ps at SS, which the ECO does not buffer ahead of.

Commit ``b87dc21`` returns to the constraints of ``release-7``. Both top misses, in ``release-7`` and here,
lie on crossings into a partition whose top portion is within its shares. The budgets count every share
from a clock arrival, the partition's mean inside the partition and the egress registers' at the top, and
at the top the launch clock is derated late and the capture clock early over about 0.5 to 0.9 ns of tree,
with no common-path credit in sign-off's reports (``clock reconvergence pessimism`` reads 0 on these paths).
The grant path of ``release-7`` read +18.3 ps in the partition's sign-off, with its 760 ps of outside delay,
and -5.0 ps at the top, although its top portion took 52 ps less than its shares: the difference lies in the
clock arrivals that the two levels count from, which the budgets do not yet allow for. Not run: a top with
those arrivals measured and the crossing shares cut to fit them.

release-9
---------

Run ``release-9`` is ``make signoff`` from a clean checkout of commit ``12f5e91``, which mends the crossings
into a partition (``runs/crossing_inputs.rst``), from 22:47. It was stopped at 23:20, once both partition
runs had ended and the top's layout was built, because each showed a fault that a new layout needed:

.. code-block:: text

   ibuf_pair     FAIL  slack  fail hold/shift/FF: -0.002391 ns (at least 0), gnt_valid[0] to
                              g_port[0].u_deq.grant_valid$_SDFF_PP0_/D; 2 of 17668 endpoints miss
   ibuf_pair_b0  FAIL  electrical  fail slew/func/SS: 1 pins over; worst output589/A 0.1311 ns (at most 0.12)
                 FAIL  slack  fail hold/shift/FF: -0.005884 ns (at least 0), gnt_valid[0] to ...
   sorgue_ibuf   flow: slow setup worst -7.9 ps, u_clkdiv.phase into u_clkdiv.u_gate.u_icg/ENA

Every other check of both partition runs passed, DRC, LVS, power and IR among them. The top's crossings read
+62.3 ps (ingress) and +41.5 ps (grants) at the flow's count, and its slew stage counted 1,290 crossing pins
over 120 ps.

* The shift constraints still counted the ingress and grant inputs' hold from a zero outside delay, while
  repair padded for the functional mode's 25 ps. Commit ``f2d8f5b`` gives scan shift the same 25 ps.
* ``output589`` is the BUFx16f held at ``crd_vl[1]``. Its input net runs from a CKINVDCx20, the largest size,
  and the B0 ECO kept every load under dont_touch on its driver. Commit ``46a287d`` lets it buffer ahead of a
  port buffer held at its pin. On this run's A0 partition (run ``b0-held-1``) the ECO then left no pin over
  108 ps at its own count, moved 15 of 49,392 cells and read setup +12.0 ps and hold +4.6 ps.
* The divider's phase register sits at a leaf of the first column's tree, at 995 ps (late derate), while the
  gate whose enable it drives takes its clock from the root at 66 ps and wants 60 ps of setup. In this layout
  the divided tree came out 883 ps deep, against 821 ps in ``release-7``, and the whole tree 80 ps later.
  Commit ``212e33b`` clocks the register from the net ahead of its leaf buffer. On the same partition views
  (run ``crossing-in-5``, the flow's count) that path read +20.8 ps, the top's worst, with the crossings from
  +34.2 ps and hold +2.0 ps.

release-10
----------

Run ``release-10`` is ``make signoff`` from a clean checkout of commit ``46a287d``, from 23:22, with the
mends of ``release-9``. Its B0 top's sign-off run read ``signoff/pending`` of commit ``1b7fe9c``, which drops
the two setup rows that the A0 top's run had found with nothing under them; that commit changes no other file.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - sign-off run
     - verdict
     - notes
   * - ``ibuf_pair``, ``--record``
     - SIGNOFF PASS, 28 checks
     - setup +14.4 ps at SS, hold +9.2 ps at FF, die 39,275 um2, IR 0.65%, skew 22.6 ps, port skew 14.6 ps,
       power 113.3 mW, coverage 100% and 98.1%, mutants 26 of 30
   * - ``ibuf_pair_b0``, ``--record``
     - SIGNOFF PASS, 29 checks
     - setup +14.4 ps, hold +4.2 ps at FF with 10 ps of uncertainty; 15 of 49,392 cells moved (0.03%), no pin
       over 108 ps at the ECO's own count (worst 107.1 ps)
   * - ``sorgue_ibuf``, ``--record``
     - SIGNOFF FAIL, 25 checks pass
     - setup +20.7 ps at SS (``gnt_queue[20]`` into ``u_pair2``), hold +1.9 ps at FF; failed: DRC, one
       V5.S.1-2-3 marker at (140.98, 210.16) among 748 of 3,740 windows, and slack only on the pending row of
       ``release-7``'s setup miss, under which nothing failed; open: slew on 1,364 crossing pins at SS (1,201
       band inputs, 162 ingress pins, 1 south band input; worst ``u_pair5/ing_flit[189]`` 143.1 ps, none over
       160 ps), 141 at TT, 33 at FF; IR at the partitions' middle nodes 2.36% and 1.84% (the ``tool:`` rows).
       Die 364,869 um2, power 928.0 mW; LVS, routing, clocks, levels and goals pass
   * - ``sorgue_ibuf``, ``--only parasitics,slack`` (``1b7fe9c``)
     - SIGNOFF PARTIAL, both pass
     - the same layout, with the setup rows gone from ``signoff/pending``: 36 of 36 slack items pass
   * - ``sorgue_ibuf_b0``, ``--record`` (pending rows of ``1b7fe9c``)
     - SIGNOFF FAIL, 27 checks pass
     - setup +20.7 ps at SS, hold +4.3 ps at FF with 10 ps of uncertainty; frozen, LVS and routing pass;
       failed: DRC, the same V5.S.1-2-3 marker; open: slew on 1,845 pins at SS (1,657 band inputs, 182 ingress
       pins, 2 grant and south band pins, worst ``u_pair7/feed_north_in[485]`` 143.1 ps; off the crossings
       ``load_slew11482/A`` 121.5 ps, ``load_slew12291/A`` 121.4 ps and two egress register inputs up to
       123.9 ps), 769 at TT, 508 at FF; IR as in A0

The DRC marker lies on ``u_pair0``'s north pin ``egr_flit[417]``. The partition's router reaches that M5 pin
from M6 through a V5 cut at (124.86, 198.03) in the partition, 0.15 um inside its edge, and the top drops its
own V5 onto the same pin at (140.988, 210.192) on the die, 64 nm away: 32 nm of cut spacing against 33 nm. In
the routed partition no other net has a V5 cut within 0.3 um of its north edge, but the pin stands in all
eight partitions, and the deck ran on 748 of 3,740 windows. It is not mended: keeping the partition's V5 and
M6 off the ends of its edge pins needs a new layout of both levels and a new sign-off.

Against the figures of ``release-4``, the top's best before the mends of ``release-7``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at SS
     - ``release-4``
     - ``release-7``
     - ``release-10``
   * - A0 crossing pins over 120 ps
     - 1,871
     - 2,071
     - 1,364
   * - A0 worst crossing pin
     - 166.1 ps
     - 173.7 ps
     - 143.1 ps
   * - B0 crossing pins over their limits
     - 2,333
     - 2,583
     - 1,841
   * - B0 worst crossing pin
     - 167.9 ps
     - 174.3 ps
     - 143.1 ps
   * - B0 worst pin off the crossings
     - 127.4 ps
     - 132.7 ps
     - 123.9 ps
   * - top setup, A0 and B0
     - +18.1 ps, +15.0 ps
     - -5.0 ps, -8.4 ps
     - +20.7 ps, +20.7 ps
   * - flat setup, A0 and B0
     - +12.5 ps, +12.6 ps
     - -8.7 ps, -7.6 ps
     - +20.8 ps, +20.8 ps

Own checks on A0: 10 of 10 pass. Flat timing +20.8 ps at SS and +1.7 ps at FF over 158,779 endpoints;
utilization 54.78% of the 193.86 um core; SLVT 0%; hold cells 2.24% of the partition's cell area and 3.48% of
the top's; skew 56.6 ps at SS and 51.1 ps at FF over 64,423 registers; channels 9.180 and 11.484 um; reset,
scan and the crossing walk pass; own IR 0.90% (VDD) and 0.87% (VSS) at the top's cells, 0.33% at the
partition pins. B0 checks: 4 of 5 pass. The partition's ECO moved 15 of 49,392 cells (0.03%), the top's 1,486
of 27,580 (5.39%, 1,474 of them added, mostly hold cells for B0's uncertainty on the crossings that the top
now pads; the requirements limit each partition's share), with no flop added or removed; B0 equals A0 at
both levels; hold cells 2.24% and 5.95%. The B0 flat check fails hold, -8.0 ps at FF on 1,996 egress output
ports from the top's egress registers, where sign-off's B0 top reads +4.3 ps with output holds included; the
cause of the difference was not traced.

``make signoff`` ended at 01:53, 2 hours 31 minutes after its start, with ``signoff: failed: sorgue_ibuf
sorgue_ibuf_b0 b0-checks``. ``.ci/run`` passed at ``46a287d`` in a clean clone with an empty HOME, in 878 s
beside these runs. No ``--release`` run was made.
