Mutants and coverage, runs mut-top-1 to mut-pair-2
==================================================

The sign-off mutant check reads the RTL through synthesis, draws 30 mutants over all modules and 20 in
control logic, and runs the bench on each. With no mutant on, every run must pass first.

At the top, that first run failed on the RTL as synthesis reads it, while the same RTL passed the bench:

.. code-block:: text

   BENCH FAIL cycle 260: port 1 queue 11: flit differs from serial 2 in data word 0 (0x00000001, expected 0x00000002)

Flattened into one module, the flops behind the clock gates (ingress data, queue-table records) and the
register block on the gated ``axil_clk`` sample their clock-domain neighbours after those have moved, which is
a race of the zero-delay simulation and not of the design. The gate-level runs of the sign-off command, which
use the cell models, pass. Keeping the clock-gate wrapper out of mutation did not help. Keeping the hardened
partition out (it is mutated at its own level) moved the failure to the register block, and keeping that out
too let the run pass. The register block is therefore not mutated at all, which the configuration says.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - mut-top-1
     - ``13cc938``
     - ``sorgue_ibuf``
     - 18 of 30
     - 15 of 20
   * - mut-pair-1
     - ``6d3c823``
     - ``ibuf_pair``
     - 22 of 30
     - 20 of 20
   * - mut-top-2
     - ``60848be``
     - ``sorgue_ibuf``
     - 27 of 30
     - 20 of 20
   * - mut-pair-2
     - ``60848be``
     - ``ibuf_pair``
     - 24 of 30
     - 20 of 20

The survivors of the first runs led to new checks in the bench: both resets dropped in one cycle and released
in each order with the registers read back as defaults, the AXI4-Lite readies low under a joint reset,
``STATUS`` of every port under load and during a core reset, and each port filling all four bank pairs while
its partner's enable is refused.

The partition stays two mutants short. Of its six survivors, the link RAM's write clock inverted, a bit of an
OR whose other input is one-hot, a one-cycle flag read only by a parity check of a well-formed entry, and a
counter clear at the first cycle out of reset change nothing that the interface lets a test see. The other two
change only the bank that a flit takes and the order between queues, both left free, and hand copies of them
left every rate, cut-through and credit figure unchanged. The item stands in ``signoff/pending``.

Coverage passed at the top in its first run (``mut-top-1``), with six points in code that constants switch off
left uncounted.
