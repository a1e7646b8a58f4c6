Partition placement, run pair-place-2
=====================================

The partition was synthesized from the full RTL and taken through floorplan, pins, power grid, scan flop swap,
stitching and global placement with timing repair at SS.

Synthesis gave 31,279 cells and 7,291 flops. The slack of -584 ps that synthesis printed is that of
unbuffered nets before any repair, such as one gate driving the 32 write-mask pins of a link RAM (171 fF):

.. code-block:: text

   1209.5837  1570.8497 ^     32   171.0194  2411.8398  _40285_/A2 -> Y (AO32x1_ASAP7_75t_R)
   Endpoint u_link.g_ram[3].u_ram.u_ram/wmask_in[63], slack -584.1498

Placement repair buffers such nets, and the first placement (pair-place-1) met timing with 73 ps to spare.
That run also showed that port buffers, repair and scan added 18% to the cell area of the scan netlist, where
the floorplan had allowed 6%. Its core of 187.65 um reached 56.2% utilization. The allowance was raised to 17%,
which gave a core of 190.62 um and 54.1% in pair-place-2.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - utilization
     - cells
     - WNS (ps)
     - hold (ps)
   * - pair-place-1
     - 187.65
     - 56.2%
     - 42,193
     - +73.4
     - +6.1
   * - pair-place-2
     - 190.62
     - 54.1%
     - 41,942
     - +47.0
     - +5.7

The longest paths after placement are the planned ones: the allocator loop (``u_alloc.enq_slot`` to itself,
20 cells, +47 ps), admission into slot choice (29 cells, +59 ps) and the dequeue eligibility into the free
counts (22 cells, +60 ps). The clock is still ideal, so the tree and routing will take part of that margin.

A trial global route then showed 19% of the partition over capacity, with a peak of 151% in the west channel
beside bank 0 and bands across banks 0 and 1, 3 and 7, and 4 and 5, where read and write data cross between the
two sides. Detailed routing was not started. The congestion is the next work on the partition.

Not checked in this run: the clock tree, routing, IR drop, and DRC of the M6 straps that a script draws between
the top's free tracks.
