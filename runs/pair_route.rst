Partition to GDS, runs pair-place-A to pair-route-o
===================================================

The partition was taken from placement through the clock tree, routing, fill and a GDS merged with the
macros' views, then through sign-off.

Congestion. A trial global route of ``pair-place-2`` put 12,302 gcell edges over capacity. Every bank connects
to both ports, so read and write data cross between the two channels, and the link RAMs' M1 to M4 blockages
cut the crossing band above banks 3 and 7, while the configuration and status pins sat under those banks.
Moving the link RAMs to the north edge, putting the south pins in the channels on M3 and M5, lowering the
density to 0.45 and giving the router per-layer adjustments brought it to 54 edges (``pair-place-F``). A run
that also gave the adjustments to the placer fell back to 945 edges and was dropped.

Clock tree. Hanging the SRAM clock pins on the built tree scattered them from 176 ps late to 35 ps early and
took 4,928 hold cells, because each SRAM clock pin is 25 fF. A latency of -80 ps on the SRAM pins, built with
the latency taken as skew, gave the planned advance (39 to 47 ps at FF) and 2,983 hold cells, 2.7% of the
standard-cell area. With 10 ps of hold uncertainty every one of the 2,680 SRAM inputs passes, the worst by
44.6 ps.

Routing. The first detailed route left 303 violations: 299 on M5 to M6 supply vias of the lowest M6 strap,
where no M5 strap lies, and 4 between the abutted banks 0 and 1. Skipping that strap and opening 2.16 um
between banks 0 and 1 and banks 4 and 5 cleared them.

Sign-off. The first whole run (``pair-signoff-1``) failed the grid (one M6 strap stood alone), power and IR
(the workload bench saw ``scan_out`` move in functional operation, because the stitched chains drive it where
the RTL ties it low) and electrical (a hold cell's net at 168.8 ps). A ``scan_mode`` gate on each chain output,
the strap fix and a slew margin in repair followed (``pair-route-m``). That run met everything but IR: 1.84%
at link RAM 0, where one strap pair crossed each 8.36 um RAM. Doubling the M5 straps and restoring the M6 pairs
in every fourth group (``pair-route-o``) passed IR, grid, slack, routing and power in a partial run.

.. code-block:: text

   slew/func/SS  load_slew15192/A 0.1652 ns (at most 0.16)
   buffer        cfg_pool[3] has no buffer

Still failing on ``pair-route-o``: the two electrical items above. Repair removes a port buffer that it finds
redundant, and one net reads 13% slower after extraction than at global route. Holding the port buffers with
dont-touch made it worse (101 port pins over the slew limit, ``crd_valid[0]`` at 258 ps), so that trial was
taken back. The mutant score and the missing ``runs/signoff.csv`` row are the other open items of that run.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - router violations
     - IR drop
   * - pair-route-1
     - +54.7
     - +10.0
     - 303
     - not run
   * - pair-route-m
     - +69.0
     - +11.3
     - 0
     - 1.84%
   * - pair-route-o
     - +53
     - +11
     - 0
     - passes (1.2% limit)
