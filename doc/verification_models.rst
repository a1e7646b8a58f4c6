Verification models
===================

The credit protocol and the enqueue and dequeue pipeline of Sorgue-IBUF are checked with two Murphi models,
which the model checker rumur explores exhaustively. A reference model in Python follows the port and register
rules of ``doc/interface.rst`` at the transaction level. The three live in ``model/``. The RTL also asserts
its own invariants in every simulation, and the sign-off command's mutant check measures how much of the RTL
the bench can tell apart (`RTL assertions`_ and `Mutant scores`_ below).

Running the models
------------------

Run ``make model`` from the top of the checkout (or ``make -C model``). It needs the Debian package
``rumur`` and a C compiler, and installs nothing. For each model it generates the checker in C, compiles it
with ``cc -O2 -mcx16``, runs it with four threads and keeps the log in ``build/model/``. The target fails on
any error, on a cover that is never hit, and on a run of more than five minutes (``TIME_LIMIT``, in seconds).

Run the reference model's self-test with ``python3 model/ibuf_ref.py --self-test``. It prints one line for each
scenario and exits non-zero when a check fails.

Credit model
------------

``model/credit.m`` follows one partition with two ports, cycle by cycle on the ingress side of each port. Each
port has a link partner, the input register, its used counts, its slots in the two bank pairs, the copy of
its limits taken when a restart ends, and the credit return path. The register block holds ``ENABLE``,
the limits and the mask of each port and applies the enable rules. The model can at any time reset the core,
reset the registers, disable or enable a port, write one of two register sets into a disabled and empty
port, and send a flit whose sideband parity is bad. The sets are the default (one pair, ``P`` = 2, ``L`` = 1
and 1) and a wide set (both pairs, ``P`` = 3, ``L`` = 2 and 2).

Each step is one core cycle of one port, and the two ports step in any order. The partner registers
``ing_ready`` and sends only in a cycle after one in which it saw it high. The block judges a flit in the
cycle after its offer, by ``ing_ready`` in the cycle before the offer, and a judged flit with bad sideband
parity holds ``ing_ready`` low in the next cycle. A bad flit offered in cycle *n* therefore gives the low
cycle of *n* + 2, and the flits offered in *n* + 1 and *n* + 2 are still judged. The partner remembers the VL
of its offers in the last two cycles, and the block and the partner each count low cycles up to four. Resets
and register writes act between two cycles.

Recovery from a bad sideband flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model holds the block and the partner to this rule:

* A judged flit with bad sideband parity is dropped and gives a mark, one low cycle of ``ing_ready`` two
  cycles after its offer. The block keeps its counts and copies no registers, and ``ing_ready`` is high again
  in the next cycle unless a restart or another mark holds it low. A run of marks is at most three cycles.
* Every other fall (a disable or either reset) is a restart. ``ing_ready`` then rises only on an enabled port
  that holds no flit, has every credit back and has been low for the last four cycles, counted from the end of
  a core reset. A mark inside a restart is covered by the restart.
* The partner counts returned credits in low cycles as in high ones. After a run of one to three low cycles
  it gives back, for each low cycle, the VL credit and the pool credit of the flit it offered two cycles
  before. After four or more it loads ``L[v]`` and ``P``.
* A port low for a mark counts as able to receive for the enable rules. Without this, the model finds an
  enable of the other port on a shared pair in the second cycle of a run of marks, and a credited flit that
  later finds no free slot.

Under the rule that a bad flit keeps ``ing_ready`` low until the port has drained, the model fails. A VL 1
flit offered in the cycle after the bad flit is still accepted, VL 1 is never granted, so the port never
drains and VL 0 stops too. rumur reports this as a deadlock within a second, and as ``traffic resumes``
violated when its deadlock check is off.

Checks
~~~~~~

A flit with bad sideband parity carries no VL at the block, so any use of its VL there is an error. Every
message that a state does not expect is an error: a flit admitted without a credit (so no flit that the
partner sent on a credit is dropped), a credit that arrives as the partner reloads, a credit that takes the
partner beyond its limit, and a rise after which the partner would take a restart for a run of marks or the
reverse.

It checks:

* from each reload to the next restart, marks included, the partner's credits, the credits it is owed for
  marked flits, the flits in the input register, the flits held and the credits in the return path add up
  to ``L[v]`` for each VL and to ``P`` for the pool
* every admitted flit finds a free slot in the pairs of its port, and no pair holds more than it has
* ``ing_ready`` and the acceptance rule of the cycle before, as ``doc/interface.rst`` gives them
* no deadlock: from every state some step leads to another state
* traffic resumes: once resets and disables stop, every enabled port comes back to ``ing_ready`` high with a
  credit of VL 0 and of the pool, while bad flits still arrive and the grants of VL 1 are withheld except
  during a restart (this is what the reserve of at least one slot is for)

Covers report a run of three marks, marks of both VLs in one run, a good flit judged in a mark's low cycle,
a credit returned in a mark's low cycle, a mark inside a restart, and a VL 1 flit held through a mark while
its grants are withheld.

The model leaves out the four VLs (it has two), the 128-slot pairs (it has two slots a pair), the credit
return latency beyond one stage, the refusal of a pool larger than the port's pairs (the reference model
checks it), the five core cycles from a register write's handshake to its decision in the partition, the
counters, data parity, and the queues and egress order, which the pipeline model covers. Register writes take
effect at the next core edge and the two ports step independently, both of which allow more orderings than
the hardware has. The partner's counts are dropped once a restart has begun and the partner has seen
``ing_ready`` low, because it sends nothing more before it reloads them. Ports and their own pairs are
swapped together by rumur's symmetry reduction, which the mask rules allow.

Pipeline model
--------------

``model/pipeline.m`` follows one port cycle by cycle with two queues, three banks of four slots, the link RAM
entries of those slots (banks 0 and 1 as the two halves of link RAM 0, bank 2 in link RAM 1), the free map,
the queue table with the first two flits, the tail and the pending-grant count of each queue, the input
register, the write stage and the read planned for the next cycle. It contains only the stall and the bypasses
of the specification: the read waits a cycle when the enqueue writes its bank, a link write forwards to a link
read of the same slot, and an enqueue and a read-out of one queue commit at one edge.

One flit at a time is tracked, and the model counts how many flits of its queue are ahead of it. Because
the pipeline never looks at data, following one tracked flit shows that every flit leaves in order with its own
data.

It checks:

* every slot is in exactly one place: the free map, the write stage, or one queue, walked through the queue
  table and the link RAM
* the tracked flit leaves exactly when the flits ahead of it have left, with its own data
* an enqueue always finds a free slot, so it never waits and no flit with a credit is lost
* a read waits only for an enqueue that had no other bank with room
* a queue with a flit and a pending grant waits at most four cycles before it sends
* the tail is the last flit of its queue, and a planned read has a flit and a grant

The model runs four cases from reset, each to the end of its script and then on with open traffic:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - traffic
   * - open traffic
     - any flits and grants, at most 4 flits in the port, at most 2 pending grants a queue
   * - fill
     - 12 flits to the two queues in turn, then grants to queue 0 only while queue 0 takes new flits, up to
       12 in the port
   * - one flit
     - flit A, then a tracked flit B in cycle 5 and grants for both from cycle 5 + *d*, with *d* from -2 to +2;
       everything must have left and every slot be free by cycle 16
   * - back to back
     - four flits of queue 0, then a grant in each of four cycles while queue 1 takes a flit each cycle;
       queue 0 must send in each of those four cycles

Covers report that a last flit left as the next one was written, that a link read was forwarded from a write
in the same cycle, that a read waited for an enqueue, and that a grant waited in an empty queue.

The model leaves out the second port (the ports share no bank or link RAM), 30 of the 32 queues, the grant
limit of 15 and ``gnt_ready``, the credit return (a slot's credit is back when the slot is freed), the egress
registers, link parity and the stored sideband. Open traffic stops at 4 flits, because 6 flits did not finish in
five minutes. Only the fill case reaches a full port.

Reference model
---------------

``model/ibuf_ref.py`` keeps for each of the 16 ports the registers, the used counts ``U[v]`` and ``U``, 32
FIFO queues, the pending-grant count of each queue, the credits due in the order the flits left, and the
counters. A caller reports each transaction that it sees at the ports:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - call
     - effect
   * - ``offer(p, flit, ready_before)``
     - judges a flit by the acceptance rules and returns ``accepted``, ``not_ready``, ``sb_parity`` or
       ``no_credit``
   * - ``grant(p, queue)``
     - counts a grant, or drops and counts it during a core reset or when its queue already holds 15
   * - ``egress(p, flit)``
     - checks that the flit is the head of its queue and that the queue holds a grant, and frees it
   * - ``credit(p, vl)``
     - checks that a credit is due and carries the VL of the oldest flit that left
   * - ``write_register(address, value, strobe)``, ``read_register(address)``
     - the register map and write rules, with ``OKAY`` or ``SLVERR``
   * - ``core_reset()``, ``core_reset_end()``, ``register_reset()``
     - the effect of each reset alone
   * - ``next_egress(p)``, ``eligible(p)``
     - the flit that round robin sends next, and the queues that may send

It has no cycle timing, so the caller passes the ``ing_ready`` it saw in the cycle before each offer. The SystemVerilog testbench keeps its own scoreboard, because the bench may not call out of the simulator. The
self-test runs six scenarios (traffic with an early grant and round robin, the three drops and data parity,
the register rules, both resets, the limit of 15 pending grants, and the stop and refusal rules) with 80
checks. A copy of the file with one expectation changed (a ``CNT_NO_CREDIT`` of 3 instead of 2) reports
``drops: FAILED`` and exits with status 1.

Results
-------

The last run was ``make model`` on the models of commit ``527fe05``, with four threads on a shared 15-core
machine under a load of about 19.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 15 25

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - ``credit.m``
     - 1,549,226
     - 13,409,810
     - 106
     - no error, all six covers hit
   * - ``pipeline.m``
     - 690,296
     - 2,903,979
     - 20
     - no error, all four covers hit
   * - ``ibuf_ref.py``
     - 80 checks
     -
     - below 1
     - no failure

The first versions of the credit model found four faults, each now a rule of ``doc/interface.rst`` or a
decision below:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - failing case
     - rule that fixes it
     - testbench case
   * - A port holds VL 0 flits above the default limit when the registers are reset, and a flit that the
       partner sent while ``ing_ready`` was still high is judged against the default limit and dropped.
     - Admission and bank choice use the limits and mask copied at the rise that ended the last restart.
     - Register reset in mid-traffic on a port with limits above the defaults, with ``CNT_NO_CREDIT`` at zero.
   * - A flit with bad sideband parity on an empty port drops ``ing_ready`` for one cycle. The partner sends a
       flit on its sample of the last high cycle, the block accepts it after the rise, and the partner reloads
       full credits while the block holds it.
     - A restart keeps ``ing_ready`` low for at least four cycles, and the partner reloads only after four
       or more. After a shorter low run it gives back the credits of the marked flits alone.
     - A bad sideband flit followed by a good one a cycle later, then a check that the partner's credits
       return exactly to ``L`` and ``P``.
   * - A disable and an enable two cycles apart. The flit in the input register is not yet counted as held
       when ``ing_ready`` rises. Register writes are never this close in the hardware, but the rule also
       covers any other short fall.
     - ``ing_ready`` rises only with the input stage empty.
     - Disable and enable at the shortest register spacing while the partner sends at full rate.
   * - Port 1 is disabled with a flit in its input stage. Port 0 is enabled on the shared pair in that cycle,
       then the flit is written there and port 0 fills the pair.
     - The enable check counts the other port's flits in its ingress pipeline.
     - A register reset with the other port sending at full rate, and an enable in the first register cycle
       after it, with no flit dropped.

The pipeline model, run with the allocator avoiding the bank of the current read instead of the read planned
for the next cycle, finds a read that waits although two other banks have room. The specification's rule
names the next cycle for this reason.

Decisions
---------

These choices were needed to write the models, and the specification should keep them:

* The partner registers ``ing_ready`` and sends in a cycle only if it saw ``ing_ready`` high in the cycle
  before, which is the sample the block judges by. It counts returned credits while it sees ``ing_ready``
  low too, because it cannot tell a mark from a restart before the fourth low cycle.
* A flit is judged by ``ing_ready`` in the cycle before, not by ``ENABLE``, so a flit in flight when a port is
  disabled is accepted and returns its credit.
* ``U[v]`` and ``U`` fall when the credit leaves on ``crd_valid``, so a credit in the return path still counts
  as used when ``ing_ready`` may rise.
* A core reset clears the record of ``ing_ready`` in the cycle before, so a flit in the first cycle after the
  reset is dropped as not ready.
* The partition copies ``L[v]``, ``P`` and ``MASK`` when ``ing_ready`` rises after a restart and uses the copy
  until the next such rise. The rise after a mark copies nothing.
* The enable check treats the other port's pairs as taken while the other port's ``ing_ready`` was high in
  this or the last cycle, is low for a mark, or its input stage holds a flit.
* The reference model takes "the other port holds a flit in a pair" as "the other port holds any flit and its
  copied mask names the pair". The hardware knows the pair of each flit, so it can accept an enable that the
  model refuses when the other port's flits all sit in other pairs.
* The allocator drops the bank of the next read before the tail's bank, because a clash with the read costs a
  read cycle and the tail's bank only spreads the queue less. Ties go to the lower bank.
* The read for a cycle is chosen in the cycle before from the queue table after that edge, so it counts the
  flit that the write stage commits at that edge. A grant that arrives in a cycle is seen by the choice one
  cycle later.
* The link read is modelled as returning by the edge that ends the read cycle. The hardware meets this by
  sending the link RAM output on to the next read address in the following cycle.
* The allocator counts a slot as free from the edge after its read, so a slot freed in a cycle is not taken
  in that cycle.

RTL assertions
--------------

Seven immediate assertions state invariants that the bench sees only through their effects at the ports.
Each module arms its own with a flag that starts at 0: the partition's units at the first clock edge that
samples their core reset low, and the reset pipeline at the first edge with both resets low, where its two
registers load known values. A gate-level run starts the RTL around the netlist of the other level from random
states, and the flag keeps its start value there, so nothing is judged before the reset has acted. Synthesis
drops the flags, because only assertions read them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - assertion
     - module
     - holds while the core reset is high
     - fault in its case, and the run that fails
   * - ``slot_found``
     - ``ibuf_alloc``
     - every admitted flit gets a bank
     - no bank for a flit whose preferred bank is being read (workload)
   * - ``ports_apart``
     - ``ibuf_alloc``
     - the two ports never take one bank in one cycle
     - the copied mask ignored in the bank choice (workload)
   * - ``forward_match``
     - ``ibuf_deq``
     - a head taken from the allocation register is the flit being enqueued to that queue
     - a granted queue made eligible by a flit of any queue (grant_first)
   * - ``grant_room``
     - ``ibuf_qtab``
     - no grant is counted in a queue that holds 15
     - the full-queue test left out of grant acceptance (errors)
   * - ``grant_held``
     - ``ibuf_qtab``
     - no flit leaves a queue without a pending grant
     - a queue with one grant still granted in the cycle that uses it (workload)
   * - ``hold_at_axil_edges``
     - ``ibuf_reset_pipe``
     - the restart hold changes only at an ``axil_clk`` edge or with both resets low (checked at every edge
       once armed)
     - the hold cleared at the first core edge after a joint reset (axil_reset)
   * - ``core_copy_at_axil_edges``
     - ``ibuf_reset_pipe``
     - the core copy of ``axil_rst_n`` changes only at an ``axil_clk`` edge (checked at every edge once armed)
     - the copy loaded at every core edge (axil_reset)
   * - ``port_sample_after_axil_edges``
     - ``ibuf_reset_pipe``
     - the port sample of ``axil_rst_n`` decides the copy only in the core cycle after an ``axil_clk`` edge
       (checked at every edge once armed)
     - the divider stopped by a core reset alone (core_reset)

Each fault is a patch in ``tests/cases/assert_NAME.patch``, which names the assertion and the bench run. Run
``make assertions-case`` to see every assertion fail: it applies each patch to a copy of the RTL in
``build/assertion_cases/``, runs that run alone and passes only when it fails on the named assertion.
``make proofs`` also proves the reset pipeline's three with the divider beside it, together with the stopped
divider's rule that it restarts only when the core reset ends, and ``make proofs-case`` sees the proof fail on
a copy that loads at every core edge and on one that loads at every edge of a core reset.

Mutant scores
-------------

The sign-off command draws 30 mutants over the RTL and 20 more in control logic, and the bench must catch 26
and 14 of them. At the top only the hardened partition is kept out, and at the partition only the macro models.
The runs are recorded in ``runs/mutants_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 28 14 14

   * - run
     - commit
     - level
     - kept out
     - all
     - control
   * - ``mut-top-3``
     - ``269aed2``
     - ``sorgue_ibuf``
     - partition, clock gate, register block
     - 26 of 30
     - 19 of 20
   * - ``mut-top-5``
     - ``b7db8de``
     - ``sorgue_ibuf``
     - partition
     - 29 of 30
     - 20 of 20
   * - ``mut-pair-3``
     - ``269aed2``
     - ``ibuf_pair``
     - clock gate
     - 26 of 30
     - 20 of 20
   * - ``mut-pair-5``
     - ``b7db8de``
     - ``ibuf_pair``
     - none
     - 26 of 30
     - 20 of 20

The top's one survivor inverts a scan input at a partition pin, which the partition's RTL does not read. The
partition's four are explained in ``runs/pair_signoff_6.rst``.
