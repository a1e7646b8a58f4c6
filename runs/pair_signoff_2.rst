Partition sign-off, run pair-signoff-2
======================================

A whole sign-off run of ``ibuf_pair`` (``signoff run signoff/ibuf_pair.toml --record``) on the routed partition
of commit ``637ba2b``, with its layout read from ``build/ibuf_pair``. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  size, structure, design, crossings, rtl, placement, parasitics, slack, corners, bench, equiv,
         coverage, grid, macros, power, routing, ir, gatesim, exceptions, clocks, constrained, sdc, goals
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_pool[3]
   FAIL  lvs          0 of 3 items passed
           fail gds/wires: 598691 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          1 of 3 items passed
           fail gds/cells: 1092 cells differ between the GDS and the database
   OPEN  mutants      24 of 30 caught (bar 26)
   SIGNOFF FAIL ibuf_pair (not signed off): 24 passed; failed: drc, lvs, electrical; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +62.0 ps
   * - hold slack at FF
     - +10.9 ps
   * - clock skew, latency, slew
     - 33 ps, 299 ps, 38.6 ps
   * - static IR drop
     - 0.66% (limit 1.2%)
   * - power on the workload
     - 110.4 mW, an estimate (the SRAM power is the 5 and 2 mW a macro of the specification)
   * - placed cells, utilization with fill and taps
     - 46,771, 55.4%
   * - router violations
     - 0

DRC and LVS did not judge the layout. The GDS in the folder was older than the database: the final stage had
been run again after the GDS merge, while a trial was taken back, and the GDS rule was not run after it.
Rebuilding the GDS from the final database is the fix, and the ECO stage below does that as part of its output.

The missing port buffer came from timing repair, which removed ``cfg_pool[3]``'s buffer as redundant. The
post-route ECO stage (``flow/eco.tcl``, run ``pair-eco-1``) adds one ``BUFx2`` at that port, reroutes two nets and
moves no other cell. On its output, sign-off passed equivalence, placement, grid, macros, electrical (worst slew
143.4 ps), slack (+62.0 and +10.9 ps), routing and clocks. The partition's sign-off now reads the ECO output.

A partial run on the ECO output (``signoff run signoff/ibuf_pair.toml --only drc,lvs,electrical``, run
``pair-eco-1``) then passed all three:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 57366 markers lie in 11 rules that stock blocks break too, and are not judged

No whole sign-off run has been made on the ECO output yet, so the partition is not signed off. Every check
has now passed on it or on the layout one buffer before it, and the mutant score stands open.
