Top to GDS, runs top-cts-2 to top-signoff-1
============================================

The top ``sorgue_ibuf`` was taken from synthesis through floorplan, pins, power grid, scan, placement, clock
tree, global and detailed routing, fill and a GDS merged with the partition's post-route ECO layout, and then
through one whole sign-off run. The first runs used the RTL of commit ``1027be7`` with the configuration and
status buses. The last ones use the 54-wire register bus of commit ``8dfe127`` and the partition views built
from it. Slack is at SS for setup and FF for hold, in ps.

Congestion
----------

The first trial global route of the placement (``top-cts-2``) put 33% of the die over capacity, up to 664%.
Three causes were found in the congestion report and the placed netlist.

* The wires that cross a partition (ingress and credits of the north row, egress, status and grants of the
  south row) were chains of small repair buffers. No cell stands over a partition, so repair put these
  buffers in the strips and the channels, and the wires ran along them round the partitions. A wire of port 8
  went from the south edge up the west strip and back east to ``u_pair4``.
* The far row's ports stood on every second M7 track in groups that ignored the grid, so some sat beside an M7
  strap. Those wires had to leave the die edge sideways, which filled the south edge at x 42 to 48 um.
* The configuration and status buses, 2,480 partition pins wired from the west strip, ran along the south
  strip and the middle channel with 11,500 repair buffers. Cut out of a trial database, they took all but
  8 gcells of the overflow with them.

The pins now stand each on the free track nearest its partition pin, off the straps and wholly inside the
die, so the crossings run straight. The port buffer of a far-row input is a BUFx12f, and a far-row output gets
a BUFx12f just outside its partition pin. Repair keeps off those 4,712 crossing nets, and the channel repeaters
keep off them too. The register bus then replaced the configuration and status buses, with each relay placed
under its partition's ``cfg_*`` and ``sts_*`` pins and held there through the second placement. The placement of
the final netlist leaves 1 gcell edge over capacity.

Routing violations
------------------

With the configuration and status buses cut out, the straight crossings routed with 6 violations, all
end-of-line spacing between two ports at the south edge whose pins reached 42 nm below the die. Placing the
pins inside the die cleared them. On the register bus netlist the partition's width changed to 195.75 um and
the 0.192 um step of the columns put three columns' M3 pins between tracks, where the router found no access
(DRT-0073 on 1,284 pins). The columns now step on 0.576 um, the least common step of the M3 to M7 pitches, which
leaves the channels at 11.610 um. The last violation was two V6 cuts of one crossing that stepped one track on
a free M6 track over ``u_pair3``, which the router did not open from its own wires. The route stage now takes up
the wires of the nets round each violation that its rounds leave (86 nets there) and routes them anew.

Clock tree
----------

The uncommitted change to the divider branch was run first. It took setup after the tree from -149 ps to
-19 ps, and was kept. The north strip tap hung on the junction's net, where its wire passed the north
partition's clock pin and loaded that branch alone: the north row arrived 20 ps after the south row. The strip
taps now hang on a buffer of their own, and the eight partition clock pins lie within 2.1 ps at the placement
estimate. Each group of registers (partitions, north strip, west strip, AXI4-Lite) is brought up to the latest
with delay cells against a fixed target.

The register bus put AXI4-Lite relays beside every partition, so the divider's tree now spans the die. Its gate
is fed from the root. The relays' core clock registers first had short trees of their own. Their delay cells
were priced right by the placement estimate, which puts the wire of the long trees 70 to 100 ps late, so they
came out 80 ps late once routed. They now join their column's north strip tree. The same bias made a 50 ps
lead of the top's registers an effective 200 ps once routed: the partitions' north-row outputs then missed
setup by 53 ps and hold repair at global routing added 12,400 buffers, most on the ingress pins. The lead is now 0.

.. code-block:: text

   grp: slow west_clk 5 min 780.5 max 780.6 mean 780.6
   grp: slow north 4368 min 802.6 max 860.9 mean 833.4
   grp: slow west_axil 105 min 866.0 max 876.9 mean 874.1
   grp: slow partition_pins 8 min 579.0 max 604.0 mean 588.9

These are the extracted arrivals of the final layout at SS. The top's own registers spread over 96 ps, and the
partitions' registers lie at about 855 to 880 ps, with the 276 ps of their largest insertion delay.

Crossings
---------

The plan takes 0.147 fF/um on M7. Extraction of a routed crossing gave 58.6 fF and 3.2 kohm for 212 um, with its
neighbours on the next tracks, and 327 ps of slew at a 10 fF partition pin, against 160 ps.

.. code-block:: text

   u_pair6/ing_flit[47]                  159.84  500.26 -340.42 (VIOLATED)
   u_pair6/ing_flit[164]                 145.39  363.67 -218.28 (VIOLATED)

A trial with 0.16 um M7 (the next width the kit allows) on the crossings left 57,807 router violations and was
dropped. Double spacing would cut the coupling but not the resistance, so it was not carried through.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - trial global route
     - router violations
     - setup
     - hold
     - cells
   * - top-cts-2
     - ``1027be7``, at the start
     - 33% of the die, peak 664%
     - not run
     - -18.8 (clock tree)
     - +2.6
     - 65,655
   * - top-place-3
     - ``1027be7``, straight crossings
     - 27% of the die, peak 558%, 8 gcells without the two buses
     - not run
     - +8.1 (clock tree)
     - +3.9
     - 47,862 placed
   * - trial
     - the same, buses cut out
     - 7 gcell edges
     - 0
     - +25.0 extracted
     - +5.3
     -
   * - top-route-3
     - ``8dfe127``, register bus
     - 1 gcell edge
     - 0
     - +2.8 extracted
     - +2.0
     - 39,538 standard cells, 5,518 um2

The final layout is 837.972 x 429.300 um with 1,428,308 instances with fill. Its standard cells hold 12,395
hold buffers, 18.4% of their area against the 10% limit. 6,239 of them were added by hold repair after the
tree, mostly on scan inputs, where chains pass between the AXI4-Lite tree and the core tree (worst -173.5 ps
before repair), and 3,711 by the repair in scan shift.

Own checks
----------

``own-skew`` and ``own-flat-timing`` read the top's netlist and parasitics from ``top-signoff-1`` and the
partition's from its sign-off run ``pair-signoff-6`` on the same layout.
``own-hold-area`` and ``own-slvt`` read the partition's database from that run's DEF.

.. code-block:: text

   flat_skew: FAIL slow skew 108.2 ps over 64374 registers (at most 100 ps), 818.4 to 926.6 ps, mean 896.6 ps
   flat_skew:      earliest u_reset.core_rst_n$_DFF_P_/CLK
   flat_skew:      latest   u_relay4.cfg_rst_n$_DFF_P_/CLK
   flat_skew: FAIL fast skew 106.6 ps over 64374 registers (at most 100 ps), 493.6 to 600.1 ps, mean 558.6 ps
   flat_timing: FAIL slow setup worst slack -9.3 ps (at least 0), total negative slack -28.3 ps, 5 of 158745 endpoints failing
   flat_timing: FAIL fast hold worst slack -7.5 ps (at least 0), total negative slack -294.6 ps, 120 of 158745 endpoints failing
   hold_area: FAIL sorgue_ibuf  hold cells 1013.8 um2, 18.37% of 5517.6 um2 of standard cells (at most 10%)
   vt_share: PASS
   channels: PASS, 10 channels

The five west strip registers on the core clock (``u_reset``) are the earliest, and the relays' core clock
registers the latest. The setup misses are grant crossings into ``u_pair0`` and ``u_pair1``, the hold misses
ingress pins of ``u_pair0``. ``own-reset``, ``own-scan`` and ``own-utilization`` were not run.

Sign-off
--------

Run ``top-signoff-1`` is ``signoff run signoff/sorgue_ibuf.toml -j 8`` on the layout of commit ``8d7eb12``.

.. code-block:: text

   PASS  lock, size, design, equiv, rtl, bench, placement, coverage, gatesim, mutants, power, grid, lvs,
         parasitics, corners, macros, exceptions, sdc, drc, goals
   PASS  drc          3 of 3 items passed, 6636 s
           note: the deck ran on 723 of the die's 3612 windows; --seed draws others
           note: 560132 markers lie in 17 rules that stock blocks break too, and are not judged
   N/A   frozen, rebuilt, antenna
   FAIL  structure    6 of 7 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0],
           axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[35] (asynchronous) to
           u_pair7.scan_in[3] (clk), u_pair0.scan_out[3] (asynchronous) to scan_out[7] (clk) and 6 more
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.013729 ns (at least 0), ing_valid[14] to u_pair7/ing_valid[0]; 6 of 14449 endpoints miss
           fail hold/func/FF: -0.002737 ns (at least 0), ing_flit[441] to u_pair0/ing_flit[441]; 40 of 14485 endpoints miss
           fail hold/shift/FF: the same 40 endpoints
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 4029 pins over; worst u_pair5/ing_flit[461] 0.4728 ns (at most 0.1409)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.066074 ns (at most 0.053335), u_reset.core_rst_first_n$_DFF_P_/CLK at
           0.8184, mean 0.8845; 4 of 4372 port registers over
   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 32 endpoints are unconstrained: scan_out[10], scan_out[11], scan_out[12] and 29 more
   FAIL  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M6: 16756 in routing/violations.txt: _09770_ and inst:u_pair0 at 16.245 33.520 um,
           _09770_ and inst:u_pair0 at 16.245 33.584 um, _09942_ and inst:u_pair0 at 16.098 36.496 um and 16753 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.3396 % (at most 1.8), 30.4 mV at u_pair7 (736.083, 317.776)
           fail drop/VSS: 4.0147 % (at most 1.8), 28.1 mV at u_pair2 (528.723, 109.712)
   FAIL  levels       0 of 1 items passed
           fail ibuf_pair: build/signoff/ibuf_pair/report.json says FAIL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sorgue_ibuf: run once with --record, and commit it
   SIGNOFF FAIL sorgue_ibuf (not signed off): 20 passed; failed: structure, crossings, routing, ir, slack,
         clocks, electrical, constrained, levels, record; not applicable: frozen, antenna, rebuilt, faults

The run took 111 minutes, most of them in DRC, while two partition runs shared the machine. Its figures
include a clock skew of 109.4 ps and a port skew of 68.9 ps among the top's own registers, 39,538 placed cells,
1,480,825 um of signal wire (1,002,600 um of it on M7) and 914.7 mW, 879.2 mW of it in the partitions.
``levels`` read the partition's run ``pair-signoff-6``, whose report says FAIL for its mutant score. The run was
not made with ``--record``, so ``runs/signoff.csv`` has no row for the top.

Every routing marker is an M6 wire of the top on a free track over a partition, against the partition's
abstract. The abstract covers each pair of partition tracks with one M6 obstruction 0.096 um tall, which asks
0.072 um of spacing, while the router worked on the routing view of ``flow/top/partition_view.tcl``, with one
obstruction as wide as the partition's 0.032 um wire on each track. The router's own check found nothing.

The unread address bits and the scan crossings need entries in the sign-off configuration: the register
block is word aligned, and the partition's Liberty view has no arcs from its clock to ``scan_out``, so those
pins count as asynchronous, and the 32 partition scan outputs of the top are unconstrained. The port skew
miss is the west strip's five core clock registers, the earliest in the flat skew too. The IR analysis draws each partition's current (0.915 W in all) at one point in
its middle, and those points see the worst drop. The worst standard cell of the top sees 14.3 mV (2.0%), so
the top's grid misses its 1.8% too. Its cause was not analysed in this run.

Open
----

* The crossings break the 160 ps slew limit at 3,175 pins (2,039 north-row ingress pins, 898 egress flops).
  Closing them needs wider M7 wires that the router can place, or room for a repeater inside the partitions.
* The flat skew through the hierarchy is 108.2 ps at SS, against 100 ps. The balancing compares placement
  estimates, which price the long trees late against delay cells; it needs the arrivals of a routed tree.
* Hold cells are 18.4% of the top's cell area.
* IR drop: 4.34% at the partitions' supply points and 2.0% at the top's own cells, against 1.8%.
* The sign-off configuration needs the two entries named above, and the partition's Liberty view arcs to
  ``scan_out``. Sign-off's routing check reads the partition's abstract, whose merged M6 obstructions the top's
  free-track wires break (16,756 markers); the abstract needs one obstruction on each partition track.
* The trunk wire from the root to the middle buffer is 320 um long and reaches that buffer with 260 ps of
  slew. One trial with repeaters every 110 um routed worse (setup -48.9 ps) and was taken back.

Configuration fixes after top-signoff-1
---------------------------------------

Three of the misses were faults of the sign-off configuration, not of the layout. Address bits 1:0 are now
listed as unread, since the registers are word aligned. The scan wiring through the partitions is listed as a
crossing held still by ``scan_en`` in the functional mode. The partition's LEF for sign-off is now the routing
view that the top was routed with (``build/sorgue_ibuf/ibuf_pair.lef``, one M6 obstruction for each of the
partition's tracks), not the abstract with merged M6 obstructions. A partial run on the same layout from commit
``6d4f41e`` (``signoff run signoff/sorgue_ibuf.toml --only structure,crossings,macros,routing``, run
``top-signoff-2p``) then passed all four:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      5 of 5 items passed

No whole top run has been made since, so the other misses of ``top-signoff-1`` stand in ``signoff/pending``.
