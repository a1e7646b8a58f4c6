Bad sideband flits, the reset copy and the top's IR supply: tests before and after
==================================================================================

Three faults were mended in one change that was laid out once (``release-7``, ``runs/release.rst``). For each,
a test was added that fails on the design as it stood (commit ``0e47aef``) and passes on the mended one. The
runs below were made on commit ``c24cb91``, whose RTL, models and proof equal those of ``e99903b``.

Recovery from a bad sideband flit
---------------------------------

Fault: a flit with bad sideband parity took ``ing_ready`` low until the whole port had drained, so a VL whose
egress was stopped held every other VL of its port. The mend (``bb1f17c``) marks the bad flit with one low
cycle of ``ing_ready`` and keeps the counts; disables and resets stay restarts of four or more low cycles.

Run ``sb_recovery`` of the testbench (every port at one flit in two cycles over all 32 queues, VLs 1 to 3
granted and VL 0 not, one flit with bad sideband parity on every port in cycle 1727):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - RTL of ``0e47aef``, bench of ``c24cb91``
     - ``c24cb91``
   * - verdict
     - BENCH FAIL, 49 errors
     - PASS (all 14 runs pass, 24.6 s)
   * - ``ing_ready`` after the bad flit
     - low from cycle 1729 on every port, with no mark, disable or reset behind it
     - low in cycle 1729 alone
   * - flits of VLs 1 to 3 a port in the 1,000 cycles after the bad flit
     - 2, 2 and 1, against 166, 167 and 167 before
     - 499 of the 500 before (994 per mille kept)

Credit model (``make model``), whose liveness property now withholds VL 1's grants through the recovery too:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - 
     - ``model/credit.m`` of ``cee6cfe`` (the new property, the old recovery rule)
     - ``c24cb91``
   * - result
     - deadlock after 7,122 states (4 threads)
     - no error: 1,549,226 states, 13,409,810 rules fired in 90 s, every cover hit

Reset copy of ``axil_rst_n``
----------------------------

Fault: the core copy of ``axil_rst_n`` loaded at every core edge while the core reset was asserted, although
the constraints time its path over two core cycles. The mend (``61cf038``) loads it only in the core cycle
that ends at an ``axil_clk`` edge. ``make proofs`` proves the properties that the exception states, and
``make proofs-case`` runs the proof on two bad copies of ``ibuf_reset_pipe``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - ``c24cb91``
     - PASS (k-induction)
   * - ``tests/cases/reset_pipe_copy_in_core_reset.sv`` (the RTL of ``0e47aef``)
     - FAIL: ``copy_at_axil_edges`` and ``stopped_until_core_reset_ends``
   * - ``tests/cases/reset_pipe_copy_every_edge.sv``
     - FAIL: ``stopped_until_core_reset_ends``

The top's IR drop at 0.63 V
---------------------------

Fault: the own IR check of the top took its supply from the typical library, 0.7 V, so its figures read
about 1.23 times low against the targets at SS. The mend (``1e8ac9e``) reads the SS library's 0.63 V. On the
layout of ``release-4`` the check read 0.66% (VDD) at the top's cells at 0.7 V; on that of ``release-6`` it
read 0.82% at 0.63 V. The figures of ``release-7`` are in ``runs/release.rst``.
