Mutants and RTL assertions, runs mut-top-3 to mut-pair-5
========================================================

These runs mutate the register block and the clock-gate wrapper, which the sign-off configurations had kept
out since ``mut-top-1`` (``runs/mutants_1.rst``), and check the RTL assertions that came back with commit
``b06fa91``. Each run is ``signoff run CONFIG --only lock,design,bench,coverage,mutants,gatesim -j 4``, or
``--only mutants`` where the table says so, on the netlists and layouts of ``pair-signoff-7`` and
``top-signoff-1``.

Cause of the failed run with no mutant on
-----------------------------------------

The keep entry said that the register block, flattened by synthesis, raced its clock-domain neighbours on the
gated ``axil_clk``. Run ``mut-race-1`` repeats the failure on commit ``13cc938`` with the register block
mutated. The bench stops on an assertion of the partition:

.. code-block:: text

   [248] all ports at 5 flits in 6 cycles
   [267000] %Error: ibuf_alloc.sv:290: Assertion failed in sorgue_ibuf_tb.dut.u_pair0.u_alloc.slot_found

Traced against the RTL run, the first difference is ``cfg_mask`` of ``u_pair0`` at 52.8 ns, after the
write of ``0xC1`` to port 1's ``CTRL``: the flattened block leaves port 1's mask at 0 and the RTL at ``0xC``.
The register block of that commit wrote ``cfg_mask[4*job_port +: 4]``, and the flattened netlist reads the
written value back as an indexed part-select that starts below bit 0:

.. code-block:: text

   assign _0231_ = _1767_[$signed(_0230_) +: 64];

For port 1 the start is -4. Verilator returned the value as if the select started at bit 0, where the language
puts the value four bits up and fills the rest with x. A 4-bit vector ``4'hC`` read at -4 gives
``000000000000000c`` in Verilator and ``xxxxxxxxxxxxxxcx`` in Icarus. The mask of port 1 therefore landed on
port 0's bits. The flops on the gated clock were never late: a test with a counter on ``clk`` sampled by a
flop behind the clock-gate cell read the old value on every edge, from the RTL and from the flattened
netlist alike.

Run ``mut-race-2`` repeats the first failure of ``runs/mutants_1.rst``, with the partition mutated as well,
and stops on port 1 at cycle 260, where ``mut-race-1`` loses port 1's mask (the partition's assertions are
not in the mutant check's netlist). It was not traced further.

The present register block has no such select. Its one indexed read of the flattened netlist starts at a
non-negative offset, and run ``mut-race-3`` on commit ``269aed2``, with the register block mutated, passes
with no mutant on. Nothing in the design or its simulation model had to change. A write to a field at a
computed position in a flattened module will meet the same fault again, so a run with no mutant on that fails
only in the mutant check should be traced before a module is kept out.

Scores
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 22 14 14 12

   * - run
     - commit
     - level
     - modules kept
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ``mut-top-3``
     - ``269aed2``
     - ``sorgue_ibuf``
     - partition, clock gate, register block
     - 26 of 30
     - 19 of 20
     - 5
   * - ``mut-pair-3``
     - ``269aed2``
     - ``ibuf_pair``
     - clock gate
     - 26 of 30
     - 20 of 20
     - 4
   * - ``mut-race-1``, mutants only
     - ``13cc938``
     - ``sorgue_ibuf``
     - partition, clock gate
     - no score: the run with no mutant on fails
     -
     -
   * - ``mut-race-2``, mutants only
     - ``13cc938``
     - ``sorgue_ibuf``
     - clock gate
     - no score: the run with no mutant on fails
     -
     -
   * - ``mut-race-3``, mutants only
     - ``269aed2``
     - ``sorgue_ibuf``
     - partition, clock gate
     - 26 of 30
     - 19 of 20
     - 5
   * - ``mut-top-4``, mutants only
     - ``b06fa91``, see below
     - ``sorgue_ibuf``
     - partition
     - 27 of 30
     - 19 of 20
     - 4
   * - ``mut-pair-4``, mutants only
     - ``b06fa91``, see below
     - ``ibuf_pair``
     - none
     - 26 of 30
     - 20 of 20
     - 4
   * - ``mut-top-5``
     - ``b7db8de``
     - ``sorgue_ibuf``
     - partition
     - 29 of 30
     - 20 of 20
     - 1
   * - ``mut-pair-5``
     - ``b7db8de``
     - ``ibuf_pair``
     - none
     - 26 of 30
     - 20 of 20
     - 4

The partition's macro models stay kept at its level. A mutant that a proof shows to change no output is
replaced and not counted. ``mut-top-4`` and ``mut-pair-4`` ran the RTL and bench of ``b06fa91`` with the keep
entries that ``8277f39`` removes already gone, and with the reset pipeline's assertions in an earlier form,
which the mutant check does not read. ``mut-top-5`` and ``mut-pair-5`` gave the same figures at ``8277f39``,
before the reset pipeline's arming changed.

Line coverage stayed at 100% at both levels (660 lines at the top, 522 in the partition), and branch coverage
went from 98.5% to 98.6% at the top (283 of 287) and from 98.0% to 98.1% in the partition (207 of 211). The
bench's twelve runs take 29.6 s on the RTL (``make bench``).

Survivors and the tests that catch them
----------------------------------------

Mutated, the register block left three survivors in ``mut-top-4`` and one in its relays, which
``mut-top-3`` had shown too. Each has a new test in the bench (commit ``f1426bc``), and ``mut-top-5`` catches
all four.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - survivor
     - test
   * - ``request_wstrb`` takes the bus strobes instead of the held ones when the write data came first
     - registers run: three writes with data or address ahead and partial strobes, each payload inverted on
       the bus after its handshake, read back
   * - a write answered by the top (unmapped or ``ID``) gets ``SLVERR`` after a refused write to the
       partition that its address bits name
     - registers run: writes to ``0x180`` and ``0x980`` right after a refused enable of port 6 must get
       ``OKAY``
   * - a relay keeps its request toggle through an AXI4-Lite reset (``u_relay6`` in the draw)
     - AXI4-Lite reset run: one write to each partition, then ``axil_rst_n`` low for one ``axil_clk`` cycle.
       The stale toggle reaches the partition as it leaves its register reset, which takes the last write
       again and enables the port
   * - ``scan_in[25]`` inverted at ``u_pair5``
     - none: the partition's RTL reads no scan input, so the mutant changes nothing, but the proof cannot look
       inside the kept partition

The one-edge reset also showed that such a reset reaches the register logic only after it has ended, so the
readies are still high at the first ``axil_clk`` edge after the rise. The AXI4 reset rule keeps every valid
low at that edge, so no transfer can be accepted there, and ``doc/interface.rst`` now says so. The bench's
check of the readies at that edge applies to resets of two edges or more.

The clock-gate wrapper, mutated at both levels, had two mutants drawn: its test enable stuck at 1 at the
divider's gate (``mut-top-4``, the run hangs) and one gate's clock stuck at 1 in the queue table
(``mut-pair-4``, caught). The partition's four survivors are those of ``pair-signoff-6``
(``runs/pair_signoff_6.rst``), renumbered by the new draw.

RTL assertions
--------------

With the assertions back, gatesim passed at both levels in ``mut-top-5`` and ``mut-pair-5``, from three
random starts and from all ones, where the partition's RTL runs around the top's netlist and the top's RTL
around the partition's. ``make assertions-case`` saw each of the seven assertions fail on its faulted copy of
the RTL (``doc/verification_models.rst``), and ``make proofs`` proves the reset pipeline's two. Armed by the
core reset alone, the reset pipeline's ``hold_at_axil_edges`` failed ``make own-reset`` on an unknown restart
hold in the four-state simulation, so from commit ``b7db8de`` it is armed by both resets low together, and the
reset check passes in all three release orders.

Not run
-------

These runs did not include the equivalence, rtl or structure checks on the new RTL. Synthesis of both levels
from the RTL of ``b7db8de`` gave netlists identical byte for byte to those that ``pair-signoff-7`` and
``top-signoff-1`` read, with the arming flags listed as removed. The whole sign-off runs were not repeated.
