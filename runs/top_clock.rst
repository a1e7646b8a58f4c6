Top clock, scan order and hold, runs top-clock-1 and top-clock-2
================================================================

The top was taken again from synthesis to GDS with the partition views and layout of ``pair-signoff-7``, and its
timing was judged by ``signoff run signoff/sorgue_ibuf.toml --only timing`` (runs ``top-timing-1`` and
``top-timing-2``). ``top-clock-1`` is the flow of commit ``7f3948a`` with delay cells from BUFx2 up in the
balance stage. ``top-clock-2`` is that commit's flow, with delay cells from BUFx4 up, run with four threads.
The stages up to the balance gave the same cells in both. Slack is at SS for setup and FF for hold, in ps.

Causes
------

**Hold cells.** Of the 12,395 hold cells of ``top-route-3``, 7,635 padded ``egr_flit`` outputs, 1,954 the
partitions' ingress pins, 990 the egress flops' inputs and 705 ``qs_nonempty``. About 200 stood on scan inputs.
Two things made them. The north strip's four taps came out 64 ps apart at SS, so the flops of the earliest
column launched their outputs well before the register that the budgets count from. And the layout tool's hold
repair pads every end that meets its margin narrowly (``tools/README.rst``): in the first run of this work,
with the margin at 5 ps, the repair on the global routes added 8,382 cells for 255 failing ends.

**Scan.** The chains were stitched in bands with no regard to the clock, and chain 0 stepped 23 times between
``clk`` and ``axil_clk``, at the relays' core clock registers, 11 times into the AXI4-Lite tree.

**Hold at sign-off.** The flow extracted with the layout tool, whose arrivals on the same routed layout were
30 to 60 ps earlier than sign-off's, with each clock net's resistance and capacitance within a few percent.
OpenROAD's extraction of the stage's DEF with the platform's rules and wire values gave sign-off's arrivals:

.. code-block:: text

   branch          sign-off   layout tool   OpenROAD    (SS, mean of the registers, ps)
   egress col0      917.5       856.5        917.5
   egress col3      854.0       805.8        854.1
   u_reset          818.4       780.6        818.5

The ingress misses of ``u_pair0`` were its clock: the partition pins lay within 2.1 ps at the placement
estimate and 25 ps apart once routed, with ``u_pair0`` the latest, about 16 ps after the partitions' mean at
SS. Its ingress registers therefore captured after the budgets' reference by more than the other copies', and
hold repair had seen +2.0 ps. A last 1.7 ps came from the reference itself: sign-off times each corner alone
and takes the register nearest the mean at that corner, while a session with both corners loaded takes
another.

**Skew.** The four reset pipeline registers and the divider's phase register hung on a west strip tap of
their own, balanced on the placement estimate and 66 ps ahead of the port registers' mean once routed. The
latest registers were those of the first column's tap.

Changes
-------

* Each clock tree gets chains of its own: three chains of 1,460 or 1,461 core flops and one of the 529
  AXI4-Lite flops, all shorter than a partition's 1,858. The scan check counts steps between trees and fails
  on any (``tests/cases/scan_tree_step.tcl``).
* The west strip's core clock registers hang on the first column's north tap with the egress port registers.
  The tree stage balances each north tap on its own and bounds the tree builder's skew at 20 ps. Without the
  bound, one AXI4-Lite branch came out 130 ps after the rest of its tree.
* A balance stage (``flow/top/balance.tcl``) reads OpenROAD's extraction of the routed top, measures each
  north tap, each partition pin with its insertion delay from the timing view and the AXI4-Lite tree at SS,
  and adds, takes out or resizes delay cells until each branch lies within 10 ps of the north strip's mean
  where whole cells allow. Each round is routed again and extracted.
* A hold stage (``flow/top/hold.tcl``) repairs both modes, first with both corners loaded, so that no hold cell
  breaks setup at SS, then at the fast corner alone, and routes the new cells. The tree and route stages no
  longer repair hold, and HB delay cells are free for it, as in the partition.

.. code-block:: text

   balance: round 0, core target 814.8 ps, partition target 814.8 ps at SS
   balance:   north1      +19.1 ps off, took out 1 of BUFx8_ASAP7_75t_R (33.0 ps each)
   balance:   north2      -21.1 ps off, added 1 of BUFx8_ASAP7_75t_R (33.0 ps each)
   balance:   u_pair0     +62.4 ps off, took out 2 of BUFx4_ASAP7_75t_R (38.2 ps each)
   hold: balanced tree, both corners, worst hold -94.8 ps in the functional mode, -105.6 ps in scan shift
   hold: at the fast corner alone, worst hold 1.6 ps in the functional mode, 1.6 ps in scan shift
   hold: routed, worst hold 3.4 ps in the functional mode, 3.4 ps in scan shift

The hold margin is 3 ps. In ``top-clock-1`` the repair read +3.4 ps with the new wires estimated and +3.2 ps
routed and extracted, and sign-off read +3.06 ps, so the flow and sign-off differed by 0.3 ps in all. In
``top-clock-2`` the repair read +3.3 ps and the routed top +3.4 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``top-signoff-1``
     - ``top-clock-1``
     - ``top-clock-2``
   * - chain steps between clock trees
     - 23 (``top-route-3`` placed)
     - 0
     - 0
   * - hold cells, own check
     - 18.4%, 12,395 cells
     - 0.60%, 400 cells, 29.8 um2
     - 0.61%, 412 cells, 30.5 um2
   * - hold at FF, flow
     - +2.0
     - +3.2
     - +3.4
   * - hold at FF, sign-off, both modes
     - -2.7, 40 endpoints
     - +3.1
     - +3.3
   * - port skew, sign-off (limit 53.3)
     - 66.1 at SS
     - 15.3, every corner passes
     - 15.3, every corner passes
   * - skew of the top's registers, sign-off
     - 109.4
     - 33.0
     - 33.0
   * - flat skew, own check, SS and FF
     - 108.2, 106.6
     - 48.1, 68.2
     - 52.2, 68.2
   * - flat timing, own check
     - setup -9.3, hold -7.5 (120 endpoints)
     - setup -10.7 (2), hold -12.7 (542)
     - not run
   * - setup at SS, sign-off
     - -13.7, 6 endpoints
     - -62.9, 15 endpoints
     - -66.7, 21 endpoints
   * - standard cells
     - 39,538
     - 27,553
     - 27,565

``top-timing-1`` is the sign-off timing run on ``top-clock-1``, and ``top-timing-2`` the one on ``top-clock-2``.
In both, the clock arrivals at SS lie between 816.2 and 842.2 ps for the 4,381 core registers, with
``u_reset.core_rst_first_n`` at 838.9 ps, and between 814.6 and 831.3 ps for the AXI4-Lite registers. The flat
skew check read sign-off's netlist and parasitics of each run and those of ``pair-signoff-7``.

Open
----

* Setup at SS is 49 ps worse than in ``top-signoff-1``, on the same north-row ingress crossings. The
  partitions now sit at the top's mean, where ``u_pair7`` was 4.5 ps after it (19 ps on this path), the crossing
  wire is 16 ps slower, and the view's setup time at the pin rose from 98 to 115 ps with the data slew and the
  52 ps clock slew behind a BUFx2 at ``u_pair7``'s clock pin, which ``top-clock-2`` no longer uses. Flat, with
  the partition's netlist and the budgets counted from the mean of all registers, the same path misses by
  3.8 ps. That difference was not analysed. The crossings need repeaters either way.
* Flat hold misses by 12.7 ps at the ingress registers of ``u_pair0`` and ``u_pair1``, where the partition's view
  gives sign-off +3.1 ps. The views and the flat netlist disagree at these pins by about 15 ps, and the flat check
  counts the budgets from the mean of all 64,374 registers, not of the top's.
* Partitions stay 10 to 16 ps ahead of the target after balancing, since a whole delay cell is 30 to 40 ps and
  the sizes from BUFx4 up span about 10 ps. The AXI4-Lite tree is left as built: 2 ps from the core mean at SS
  and 40 ps ahead of it at FF.
* The partition's own stages still extract with the layout tool.
* Not run here: the sign-off checks outside timing, own-flat-timing on ``top-clock-2``, the scan shift
  simulation on ``top-clock-2``'s netlist (its chain trace passes), and own-hold-area on the partition, which
  this work did not change. ``top-clock-2`` was run with four threads.
