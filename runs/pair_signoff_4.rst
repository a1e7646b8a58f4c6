Partition sign-off, runs pair-signoff-3 and pair-signoff-4
==========================================================

Both are whole sign-off runs of ``ibuf_pair`` (``signoff run signoff/ibuf_pair.toml``) on the partition
after its post-route ECO stage, rebuilt from synthesis in an empty build folder.

pair-signoff-3
--------------

This run read the layout of commit ``c1870e8`` while the RTL and the testbench in the same checkout were
being changed for the grant, pool, ``ing_ready`` and enable rules of ``doc/design_review.rst`` rows R13 to
R16. Its bench, design, rtl, coverage, mutants and gatesim results therefore compare a netlist with sources
that no longer matched it, and say nothing about the design. The layout checks still stand:

.. code-block:: text

   PASS  placement, crossings, equiv, lvs, grid, parasitics, slack, corners, macros, power, ir, routing, drc
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew15192/A 0.1652 ns (at most 0.16)

The ECO stage had found no pin over 160 ps with its own extraction and left that net alone. It now selects
the pins over the limit less its slew margin (144 ps), as it already did for the resizing target
(commit ``3c3a7b7``). Since then sign-off runs from a separate checkout at a fixed commit.

pair-signoff-4
--------------

Run with ``--record`` on the RTL and flow of commit ``3c3a7b7``, from a clean checkout at that commit. It
wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, lvs, grid, equiv, rtl, placement, bench, parasitics,
         electrical, corners, slack, coverage, macros, routing, power, ir, gatesim, drc, exceptions,
         constrained, clocks, sdc, goals
   OPEN  mutants      4 of 5 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN ibuf_pair (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - pair-signoff-2 (``637ba2b``)
     - pair-signoff-4 (``3c3a7b7``)
   * - setup slack at SS
     - +62.0 ps
     - +79.0 ps
   * - hold slack at FF
     - +10.9 ps
     - +8.9 ps
   * - clock skew, latency at SS, clock slew
     - 33 ps, 299 ps, 38.6 ps
     - 30 ps, 270 ps, 35.8 ps
   * - static IR drop (limit 1.2%)
     - 0.66%
     - 0.66%
   * - power on the workload (an estimate: the SRAM power is the specification's 5 and 2 mW a macro)
     - 110.4 mW
     - 110.4 mW
   * - synthesized cells, placed cells, utilization with fill and taps
     - 31,290, 46,771, 55.4%
     - 32,248, 46,823, 55.2%
   * - router violations, DRC violations
     - 0, not judged (stale GDS)
     - 0, 0
   * - line and branch coverage
     - 100%, 97%
     - 100%, 97.2%
   * - mutants caught
     - 24 of 30
     - 23 of 30

The seven survivors of this draw are a copied pool bit above the largest legal pool (bit 9 of 10, while the
pool is at most 448), a bank-choice condition of port 1, the write clock of one link RAM inverted (no
zero-delay simulation sees it), one bit of the round-robin mask of port 0, the top bank bit of port 0's
chosen tail (the default mask gives port 0 banks 0 to 3 only), the second-flit record of one queue when its
head leaves, and the reset value of a counter-clear bit. The bench exercises neither swapped masks nor the
service order closely enough, and those classes are where its next runs go.
