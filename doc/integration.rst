Integration notes
=================

Sorgue-IBUF is delivered as one hard block, ``sorgue_ibuf``, with its own power grid up to M9. A switch chip
places four copies. This page tells you what the block needs from the chip around it. Port behaviour is in
``doc/interface.rst``, and the block's construction in ``doc/spec.rst``.

Outline and pins
----------------

The block is 840.402 um wide and 434.160 um tall, from the top-level layout of run ``release-11`` (commit
``f686790``). It holds eight partitions of 198.18 um square in two rows of four, with channels of 9.180 um
between the columns and 11.484 um between the rows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - south
     - ingress (``ing_valid``, ``ing_flit``, ``ing_ready``) and credits (``crd_valid``, ``crd_vl``), each
       port's pins under its own partition, so that the link layer sits south of the block
   * - north
     - egress (``egr_valid``, ``egr_flit``), queue status and grants, toward the crossbar
   * - west
     - AXI4-Lite, ``axil_phase``, ``clk``, both resets and the 72 scan pins

Signal pins are on M5 and M7. The block routes up to M7, and its power grid uses M7 to M9. Keep chip wiring
off the block except on M8 and M9 between its straps.

Clocks and resets
-----------------

Drive ``clk`` at 937.5 MHz from a balanced tree. The block divides it by two for its AXI4-Lite logic, so the
AXI4-Lite port runs at 468.75 MHz. A manager on ``clk`` can use ``axil_phase`` to find the core edges that are
also ``axil_clk`` edges, and one on its own copy of a divided clock must keep that clock in phase with
``axil_phase``. A divider stopped by a joint reset restarts only when ``rst_n`` rises, so copies of the block
that leave a joint reset together restart their dividers at the same core edge and run them in phase,
whichever reset rises first.

Both resets are synchronous and active low, ``rst_n`` to ``clk`` and ``axil_rst_n`` to ``axil_clk``. Their
budgets in the table under `Timing`_ hold in every case, ``rst_n`` in the row of every other port and
``axil_rst_n`` in the AXI4-Lite row, because ``axil_rst_n`` is never sampled while the divider is stopped. At
power-on, hold both low together for at least four core cycles: that sets the divider's phase and makes every
register known. Afterwards each reset can be used alone, with the effects given in ``doc/interface.rst``.

Timing
------

Port budgets are given at SS, 0.63 V and 100 C against the mean clock arrival at the top's own registers on
``clk``, with each partition taken as its timing view, as the top's sign-off computes it. The partitions'
registers do not count: flat, their mean lies about 18 ps earlier at FF (``runs/flat_hold.rst``).
The chip must meet the complementary budgets outside the block:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - outside, input (ps)
     - outside, output (ps)
   * - ``ing_valid``, ``ing_flit``
     - 427
     -
   * - ``gnt_valid``, ``gnt_queue``
     - 533
     -
   * - ``ing_ready``, ``crd_*``, ``qs_nonempty``, ``gnt_ready``
     -
     - 427
   * - ``egr_valid``, ``egr_flit``
     -
     - 587
   * - AXI4-Lite, against ``axil_clk``
     - 1,067
     - 1,067
   * - every other port
     - 533
     - 533

Figures that rest on the SRAM models, which have typical Liberty only, are estimates.

Revisions
---------

The block comes in two revisions with the same outline, pins, power grid, clock tree and logic. A0 is timed
with 5 ps of hold uncertainty and a maximum transition of 160 ps. B0 meets the next stepping's reliability
figures, 10 ps of hold uncertainty and a maximum transition of 120 ps, and is an ECO on A0's layout that only
resizes and adds cells (``doc/spec.rst``, Revision B0). A chip built for one revision takes the other
without any change of its floorplan or wiring, but you must time it with the views of the revision that it
carries, and a B0 chip must itself meet the B0 figures on the block's ports: 120 ps of transition at every
input pin, and the outside budgets above with 10 ps of hold uncertainty.

Hand-off views
--------------

``make handoff`` writes the views of both revisions at both levels into ``build/handoff/REVISION/LEVEL``,
for example ``build/handoff/B0/sorgue_ibuf``. You integrate ``sorgue_ibuf``. The partition's views are there
for a flat analysis of the block and for checking the top's views against it. The views are written from the
same database as the GDS, and each corner's in a session of its own, so that the fast view carries fast
clock-to-output figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - use
   * - ``LEVEL.gds``
     - the layout, merged with the cells' layouts (and at the top with the partitions'), for the chip's GDS
       and its DRC and LVS
   * - ``LEVEL.lef``
     - the abstract for placement and routing, with the pins and an obstruction over the whole block on
       every layer that it uses. M8 and M9 are blocked whole too, so a router keeps every wire off the block,
       and routing between the top's straps needs a view that opens them
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing views, setup at SS and hold at FF. They are written without a driving cell on the inputs,
       so the chip's own driver counts once. They carry the block's clock latency, so balance the chip's
       clock to the block's ``clk`` pin with the latency of the view of the same corner
   * - ``LEVEL.v``
     - the routed netlist, for gate-level simulation with the kit's cell models and for equivalence
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the block's parasitics, for a flat timing run of the chip with the netlist (``read_spef -path`` on
       the block's instance). The kit has one set of extraction rules, so the three files hold the same values
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the timer holds them, with the port budgets resolved to this layout's
       clock arrival, for a flat run and to derive the chip's budgets at the block's pins

The views of a revision must be used together, with its own SDC. The functional SDC holds ``scan_mode`` and
``scan_en`` at 0, and the shift SDC at 1, so time the chip in both modes.

Power
-----

The block is fed from bumps on M9. Its static IR-drop budget is 1.8% of the supply in the top grid and 1.2%
in each partition, 3% in all. Leave the chip's own drop to the bumps outside that budget.

Test
----

The block has 36 scan chains of mux-D scan flops: four in the top and four in each partition, with
``scan_in[3:0]`` and ``scan_out[3:0]`` for the top's own chains and bits 4 *k* + 7 to 4 *k* + 4 for partition
*k*. Hold ``scan_mode`` high for the whole test: it opens every clock gate and the clock divider, so every
flop is clocked by ``clk``. ``scan_en`` high selects shift, at up to 100 MHz. Every scan flop inverts, so
a chain's output is its input inverted once for each flop. Hold ``scan_mode`` and ``scan_en`` low in
functional operation.
