Partition sign-off, run pair-signoff-6
======================================

A whole sign-off run of ``ibuf_pair`` with ``--record``, from a clean checkout of commit ``8dfe127``: the
register bus of 54 wires, the grant limit of 15 a queue and the pool limit of 128 a pair less 64, with the
bench's stronger runs for swapped masks, the service order and the first cycles after a core reset. It wrote
``runs/signoff.csv``. A run at ``95ce633``, before the bus was narrowed, was stopped after its structure check
had found ``cfg_wdata[31:10]`` and ``cfg_wstrb[3:2]`` unread, which led to ``8dfe127``.

.. code-block:: text

   PASS  lock, size, structure, design, crossings, lvs, equiv, grid, rtl, parasitics, electrical, corners,
         slack, coverage, placement, bench, power, exceptions, constrained, clocks, sdc, routing, macros, ir,
         gatesim, drc, goals
   FAIL  mutants      5 of 6 items passed
           fail pending/all: nothing fails under the pending row ibuf_pair:mutants:all: remove the row
   SIGNOFF FAIL ibuf_pair (not signed off): 27 passed; failed: mutants

The mutant check caught 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants, so the row that
``signoff/pending`` still held for the old score was stale, and it is removed. The four survivors are the
copied pool bit above the largest legal pool, the inverted write clock of one link RAM, a bit of port 0's
chosen tail that is zero whenever it is used, and the second-flit record of one queue, whose only effect is a
parity check of a stale link entry. The control survivor inverts the counter that a clear selects; the bench
clears counters only on quiet ports, where every counter is already zero.

.. list-table::
   :header-rows: 1

   * - figure
     - pair-signoff-4 (``3c3a7b7``)
     - pair-signoff-6 (``8dfe127``)
   * - setup slack at SS, hold slack at FF
     - +79.0 ps, +8.9 ps
     - +45.7 ps, +11.1 ps
   * - clock skew, latency at SS, clock slew
     - 30 ps, 270 ps, 35.8 ps
     - 25 ps, 291 ps, 33.8 ps
   * - static IR drop (limit 1.2%)
     - 0.66%
     - 0.64%
   * - power on the workload (an estimate, from the specification's SRAM power)
     - 110.4 mW
     - 109.9 mW
   * - synthesized cells, registers, placed cells
     - 32,248, 7,399, 46,823
     - 33,116, 7,433, 47,727
   * - partition outline, utilization with fill and taps
     - 195.21 um, 55.2%
     - 195.75 um, 55.2%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 100%, 97.2%
     - 100%, 98.0%
   * - mutants caught
     - 23 of 30
     - 26 of 30
