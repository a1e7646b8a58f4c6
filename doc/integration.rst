Integration notes
=================

Sorgue-IBUF is delivered as one hard block, ``sorgue_ibuf``, with its own power grid up to M9. A switch chip
places four copies. This page tells you what the block needs from the chip around it. Port behaviour is in
``doc/interface.rst``, and the block's construction in ``doc/spec.rst``.

Outline and pins
----------------

The block is 837.972 um wide and 429.300 um tall, from the top-level layout of run ``top-route-3`` on the RTL
of commit ``8dfe127``. It holds eight partitions of 195.75 um square in two rows of four, with channels of
11.610 um between them.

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
``axil_phase``. Copies of the block that leave a joint reset together run their dividers in phase.

Both resets are synchronous and active low, ``rst_n`` to ``clk`` and ``axil_rst_n`` to ``axil_clk``. At
power-on, hold both low together for at least four core cycles: that sets the divider's phase and makes every
register known. Afterwards each reset can be used alone, with the effects given in ``doc/interface.rst``.

Timing
------

Port budgets are given at SS, 0.63 V and 100 C against the mean clock arrival at the block's port registers.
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

The hand-off views are the GDS, the LEF abstract, Liberty at SS, TT and FF, the routed netlist, SPEF at each
corner and the SDC of each mode (``constraints/sorgue_ibuf_func.sdc`` and ``constraints/sorgue_ibuf_shift.sdc``).
Each Liberty view must be written in a session of its own, so that the fast view carries fast clock-to-output
figures. The partition's views are written by ``make abstract``. The top's LEF and Liberty views are not
written yet. Figures that rest on the SRAM models, which have typical Liberty only, are estimates.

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
