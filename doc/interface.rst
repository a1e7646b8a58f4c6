Sorgue-IBUF interface
=====================

Sorgue-IBUF takes flits from 16 link ports, holds them in a buffer shared by each pair of ports, and sends
them on to the crossbar when an egress scheduler grants them. This page gives what you see at the ports and
registers of the top level ``sorgue_ibuf``. Everything a testbench needs to check the block is here. How the
block does it is in the specification (``doc/spec.rst``).

Cycles are counted in core clock (``clk``) cycles. Cycle *n* is the time between rising edge *n* and rising
edge *n+1*. A signal "in cycle *n*" is the value that the receiving flops sample at edge *n+1*. All ports
are synchronous to ``clk``, except the AXI4-Lite ports, which are synchronous to ``axil_clk``.

Ports
-----

Buses carry one field for each link port *p* (0 to 15). Field *p* of a bus of width *W* per port holds bits
``[W*p + W-1 : W*p]``. Port *p* belongs to the pair *k* = *p*/2, and the two ports of a pair share one buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 MHz (period 1.0667 ns); 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite and register reset, synchronous to ``axil_clk``, active low
   * - ``ing_valid``
     - in
     - 16
     - a flit is on ``ing_flit`` for port *p*
   * - ``ing_flit``
     - in
     - 16 x 272
     - flit, see `Flit format`_
   * - ``ing_ready``
     - out
     - 16
     - port *p* may send in the next cycle, see `Ingress and credits`_
   * - ``crd_valid``
     - out
     - 16
     - one credit returned to port *p*
   * - ``crd_vl``
     - out
     - 16 x 2
     - VL of that credit
   * - ``qs_nonempty``
     - out
     - 16 x 32
     - bit 32 *p* + *q* is high while queue *q* of port *p* holds a flit
   * - ``gnt_valid``
     - in
     - 16
     - a grant for port *p*
   * - ``gnt_queue``
     - in
     - 16 x 5
     - queue *q* of that grant
   * - ``gnt_ready``
     - out
     - 16
     - port *p* may be granted in the next cycle
   * - ``egr_valid``
     - out
     - 16
     - a flit of port *p* is on ``egr_flit``
   * - ``egr_flit``
     - out
     - 16 x 272
     - flit, exactly as it was received
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - in/out
     -
     - AXI4-Lite subordinate with a 12-bit address and 32-bit data, see `Registers`_; ``awprot`` and
       ``arprot`` are not present
   * - ``axil_phase``
     - out
     - 1
     - high in each core cycle that ends at a rising edge of ``axil_clk``
   * - ``scan_en``
     - in
     - 1
     - selects shift in scan mode; low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - opens every clock gate and the clock divider; low in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 36
     - scan chains, four in the top and four in each pair; ``scan_out`` is low in functional operation. With
       ``scan_mode`` high the block is in test, and its other ports are not specified

Flit format
-----------

A flit is 272 bits: 256 data bits (``flit[255:0]``) and a 16-bit sideband (``flit[271:256]``, called ``sb``
below). Parity is even: the XOR of a group and its parity bit is zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``sb``
     - field
   * - ``[1:0]``
     - VL
   * - ``[4:2]``
     - egress group
   * - ``[5]``
     - start of packet
   * - ``[6]``
     - end of packet
   * - ``[14:7]``
     - data parity, bit 7+*i* covers ``data[32i+31:32i]``
   * - ``[15]``
     - sideband parity, covers ``sb[6:0]``

The queue of a flit is *q* = ``sb[4:0]`` (egress group times four plus VL), so each port has 32 queues.
Start and end bits are carried and not interpreted.

Ingress and credits
-------------------

Credit state
~~~~~~~~~~~~

Each port has four VL limits ``L[v]`` and a pool limit ``P`` in its registers. The link partner holds, for
each port, a credit count for each VL and a pool credit count. It sends a flit on VL *v* only while it holds
a credit of VL *v* and a pool credit, and it spends one of each. The block returns one credit tagged with
the VL for every flit that leaves, and each returned credit gives the partner back one VL credit and one
pool credit. This is the scheme of "Switching Fabrics with Internal Backpressure using the ATLAS I
Single-Chip ATM Switch", section 1.2, with the pool as the shared count.

The partner sends only in a cycle that follows a cycle in which ``ing_ready`` was high. The block keeps the
same counts as the partner (its used VL count ``U[v]`` and used pool count ``U``), and both sides start them
afresh at the end of each restart of ``ing_ready`` (see ``ing_ready`` below).

At the rise that ends a restart, the block copies the port's ``L[v]``, ``P`` and ``MASK`` and judges and
stores flits with that copy until the next restart ends. A change of the registers while the port can still
receive, such as an AXI4-Lite reset in mid-traffic, therefore never drops a flit that the partner sent on
credit, nor stores it outside the pairs that the port held.

Acceptance
~~~~~~~~~~

A flit offered in cycle *n* (``ing_valid`` high) is judged in this order, and the first rule that applies
decides:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - order
     - condition
     - outcome
   * - 1
     - ``ing_ready`` of the port was low in cycle *n-1*
     - dropped, counted in ``CNT_NOT_READY``
   * - 2
     - sideband parity is bad
     - dropped, counted in ``CNT_SB_PARITY``, and marked by one low cycle of ``ing_ready`` (see
       ``ing_ready`` below)
   * - 3
     - ``U[v] >= L[v]`` or ``U >= P`` for the flit's VL *v*, with the copied limits
     - dropped, counted in ``CNT_NO_CREDIT``
   * - 4
     - otherwise
     - accepted, ``U[v]`` and ``U`` rise by one; a flit with bad data parity is counted once in
       ``CNT_DATA_PARITY`` and carried unchanged

A dropped flit uses no credit at the block and returns none.

``ing_ready``
~~~~~~~~~~~~~

``ing_ready`` of a port is low for one of two reasons. A mark drops a single flit with bad sideband parity,
and both sides keep their counts. Any other fall starts a restart, at whose end both sides start their counts
afresh. The low cycles are these:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - cause
     - ``ing_ready`` low
     - kind
   * - a flit offered in cycle *n* has bad sideband parity
     - in cycle *n* + 2
     - mark
   * - a ``CTRL`` write disables the port
     - from edge 6 (see `Access timing`_), before its write response
     - restart
   * - ``rst_n`` falls at the port
     - from at most 4 cycles later
     - restart
   * - ``axil_rst_n`` falls at the port, which disables every port
     - from at most 10 cycles later
     - restart

At a mark the block keeps ``U[v]``, ``U`` and the flits it holds, and copies no register. ``ing_ready`` is
high again in cycle *n* + 3 unless another mark or a restart holds it low. Because the partner sends only after
a cycle with ``ing_ready`` high, flits with bad sideband parity in cycles *n*, *n* + 1 and *n* + 2 give marks
in *n* + 2, *n* + 3 and *n* + 4, and a run of marks is never longer than three cycles. Each low cycle of such a
run marks the flit offered two cycles before it.

A restart keeps ``ing_ready`` low for at least four cycles. A flit offered in its first low cycle is still
judged as usual, because ``ing_ready`` was high in the cycle before, and it has passed admission and counts as
held before the rise can come, so its slot and credit are never handed to the partner a second time. A mark
inside a restart's low time is covered by the reload at its end. ``ing_ready`` is high in cycle *n* + 1 when
all of these hold in cycle *n*:

* the port is enabled (``CTRL.ENABLE``) and the core is out of reset
* the port holds no flit, and every credit has been returned (``U`` is zero from the cycle after its last
  credit is on ``crd_valid``)
* ``ing_ready`` was low in cycles *n* - 3 to *n*, and the core was out of reset in each of them
* no flit was offered in cycle *n* - 1, other than one that arrived while the logic behind the port was still
  in a core reset, which is dropped

The partner tells a run of marks from a restart by the number of low cycles between two high cycles:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - low cycles
     - the partner
   * - 1 to 3
     - gives back, for each low cycle of the run, the VL credit and the pool credit of the flit that it offered
       two cycles before that cycle, and keeps all its other counts, adding the credits returned during the
       run as usual
   * - 4 or more
     - loads ``L[v]`` VL credits and ``P`` pool credits in the cycle after it sees ``ing_ready`` rise

After every mark the partner's counts equal the block's, so no credit is lost or doubled, and each VL keeps
moving after a bad flit whatever the egress of another VL does.

Credit return
~~~~~~~~~~~~~

For every accepted flit, ``crd_valid`` of its port is high for exactly one cycle, with ``crd_vl`` set to the
flit's VL, when its slot is freed. A slot is freed when its flit is read out of the buffer, three cycles before
the flit appears on ``egr_valid``. The credit is on ``crd_valid`` at most 4 cycles after the slot is freed, so
at most one cycle after the flit appears on ``egr_valid``. At most one credit is returned to a port in a cycle.
Credits are returned in the order in which the flits leave. A disabled port still returns credits for the
flits that it holds.

Queues, grants and egress
-------------------------

Each accepted flit joins the tail of queue ``sb[4:0]`` of its port. ``qs_nonempty`` bit 32 *p* + *q* is high
while that queue holds a flit that has not been read out. It rises 3 cycles after the offer cycle of the flit
that makes the queue nonempty. It falls in the cycle in which the last flit is read out (the egress cycle less
three) or in the next one. When the rise for a new flit comes in the read-out cycle of the last flit, the bit
stays high. When it comes in the next cycle, the bit can be low in the read-out cycle.

A grant in cycle *n* (``gnt_valid`` high) allows one flit of queue ``gnt_queue`` of its port to leave. An
accepted grant is held in the queue's pending count until the queue has a flit, so a grant may arrive before
its flit. A grant that is accepted is never lost.

A queue holds at most 15 pending grants. The pending count of a queue is the number of grants accepted for it
less the number of its flits that have been read out. A grant in cycle *n* is dropped and counted in
``CNT_GRANT_DROP`` in either of these cases:

* ``gnt_ready`` was low in cycle *n* - 1
* the queue already holds 15 pending grants, counting every grant accepted before cycle *n* and taking every
  flit of the queue that is on ``egr_valid`` up to cycle *n* + 4 as read out

``gnt_ready`` is low only for a core reset, from at most 4 cycles after ``rst_n`` falls at the port until 4
cycles after it rises. It never falls because of pending grants, so grants that wait at one queue never hold
back the flits of the other queues. A scheduler that keeps, for
each queue, the grants it has sent less the flits of that queue it has seen on ``egr_valid``, grants a queue
only while that count is below 15, and starts its counts from zero when ``gnt_ready`` rises after a core reset
never has a grant dropped. A grant beyond that is lost, and the
port goes on.

Each cycle, each port reads out at most one flit: the head of a queue that holds a flit and a pending grant.
Flits of one queue leave in the order they arrived. Between queues the block serves eligible queues round
robin, so a queue that stays eligible is read out before more than 31 flits of its port's other queues
leave. Any finer order is free. A read-out takes one pending grant of the queue. With ``P`` within the
limit of the write rules below, a new flit is never written into the bank that its port reads in that cycle,
so a read is never delayed.

The flit appears on ``egr_valid`` and ``egr_flit`` for exactly one cycle, with all 272 bits as received,
bad data parity included.

Timing figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - measured
   * - cut-through latency
     - 7 cycles, at most 9
     - from the offer cycle of a flit whose grant is already held to the cycle it is on ``egr_valid``, with
       no other traffic on the port
   * - grant to egress
     - 7 cycles
     - from the cycle of a grant to a queue whose head flit waits, to the cycle it is on ``egr_valid``, with
       no other traffic on the port
   * - credit return
     - at most 4 cycles
     - from the cycle in which the slot is freed (the egress cycle less three) to the cycle of
       ``crd_valid``
   * - sustained rate
     - at least 833 flits per 1,000 cycles
     - each port in and out at once, all 16 ports
   * - queue status
     - 3 cycles
     - from the offer cycle of a flit to an empty queue to ``qs_nonempty``

Clocks and resets
-----------------

``axil_clk`` is ``clk`` divided by two inside the block. ``axil_phase`` is high in each core cycle that ends
at a rising edge of ``axil_clk``, so a master clocked by ``clk`` can drive and sample the AXI4-Lite ports at
the core edges that follow a cycle with ``axil_phase`` high. The divider keeps running through either reset
alone, and its period is never shorter than two core cycles.

While both resets are low together, the divider is stopped with ``axil_phase`` low, and ``axil_rst_n`` is
not sampled. The divider starts only when ``rst_n`` rises, with its first rising edge within four core edges of
the rise at the port, so copies that leave a joint reset together run in phase whichever reset rises first.
An ``axil_rst_n`` that rose first is taken at the first ``axil_clk`` edge after the divider starts. The
AXI4-Lite logic is held in reset until at least one ``axil_clk`` edge has seen ``axil_rst_n`` low, which is why
the registers are known after power-on whichever reset rises first.

What each reset does:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` low alone
     - ``axil_rst_n`` low alone
   * - flits held and in flight
     - lost, with no credit returned once ``crd_valid`` is low; every queue, grant count and the free map
       are emptied
     - kept; they drain on grants and return credits
   * - ``ing_ready``
     - low, rises after reset when the port is enabled
     - falls, because every port is disabled
   * - ``gnt_ready``
     - low
     - unchanged
   * - ``crd_valid``, ``egr_valid``
     - low
     - unchanged
   * - registers
     - unchanged, ``STATUS.REFUSED`` too; counters cleared
     - defaults, ``STATUS.REFUSED`` cleared; counters unchanged
   * - AXI4-Lite transfers
     - served; status reads show the reset state
     - none accepted (``awready``, ``wready``, ``arready`` low)
   * - ``axil_clk``
     - keeps running
     - keeps running

While both resets are low together, ``axil_phase`` and the AXI4-Lite readies are low from the fifth core cycle
on. No AXI4-Lite transfer is accepted while ``axil_rst_n`` is low, whatever ``rst_n`` does, nor at the first two
``axil_clk`` edges after it rises (counted from the divider's restart when it was stopped), so a request
waiting at the third edge is accepted there.

Hold ``rst_n`` low for at least two core cycles. Hold ``axil_rst_n`` low for at least two ``axil_clk`` cycles.

``rst_n`` reaches the buffer logic three cycles after it changes at the port, and ``crd_valid``,
``egr_valid`` and ``qs_nonempty`` are low from at most six cycles after it falls at the port. Until then, a
flit that has been read out may or may not appear on ``egr_valid``, and its credit may be returned although it
does not. ``axil_rst_n`` reaches the AXI4-Lite logic two ``axil_clk`` edges after it changes at the port, and
the registers in the partitions three core cycles later. A transfer offered in the first cycle after a reset
ends is judged by the rules above: a flit is dropped unless ``ing_ready`` was high, a grant is dropped unless
``gnt_ready`` was high, and an AXI4-Lite request waits for its ready. A flit or grant that arrives while the
logic behind its port is still in reset is dropped.

Registers
---------

The registers are reached through an AXI4-Lite subordinate with a 12-bit byte address and 32-bit data, on
``axil_clk``. Address bits 1:0 are ignored. The subordinate serves one access at a time. When a write (address
and data) and a read address are both waiting, the write is served first, so a read returns the value after
that write. Address and data of a write may arrive in either order. Byte strobes are honoured, and a write
with no strobe set is still judged by the write rules below. Reads always give ``OKAY``. Reads of an address
with no register return zero, and writes to it are ignored with ``OKAY``. Writes to read-only registers are
ignored and give ``OKAY``.

A refused write changes nothing, sets ``STATUS.REFUSED`` and gives ``SLVERR``. An accepted write to ``CTRL``,
``POOL`` or ``LIMIT`` clears ``STATUS.REFUSED``. A counter is cleared at the decision, whatever the strobes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - address
     - name
     - access
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x49425546``
   * - ``0x400 + 0x40p``
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``; bits 7:4 ``MASK``, the bank pairs the port may use; default ``ENABLE`` 0, ``MASK``
       ``0x3`` for even ports and ``0xC`` for odd ports
   * - ``0x404 + 0x40p``
     - ``STATUS``
     - RO
     - bit 0 ``READY`` (``ing_ready``), bit 1 ``EMPTY`` (holds no flit), bit 2 ``REFUSED``, bit 3
       ``LINK_ERROR``, bit 4 ``GNT_READY``, bit 5 ``STOPPED`` (see `Write rules`_), bits 25:16 ``HELD``
       (flits held)
   * - ``0x408 + 0x40p``
     - ``POOL``
     - RW
     - bits 9:0 ``P``, default 192
   * - ``0x410 + 0x40p + 4v``
     - ``LIMIT[v]``
     - RW
     - bits 9:0 ``L[v]``, default 48
   * - ``0x420 + 0x40p``
     - ``CNT_NO_CREDIT``
     - RO, W clears
     - flits dropped without a VL or pool credit
   * - ``0x424 + 0x40p``
     - ``CNT_SB_PARITY``
     - RO, W clears
     - flits dropped for bad sideband parity
   * - ``0x428 + 0x40p``
     - ``CNT_DATA_PARITY``
     - RO, W clears
     - flits accepted with bad data parity
   * - ``0x42C + 0x40p``
     - ``CNT_NOT_READY``
     - RO, W clears
     - flits dropped because ``ing_ready`` was low in the cycle before
   * - ``0x430 + 0x40p``
     - ``CNT_GRANT_DROP``
     - RO, W clears
     - grants dropped because ``gnt_ready`` was low in the cycle before, or because their queue already held
       15 pending grants

Reserved register bits read as zero. Counters are 16 bits wide, saturate at ``0xFFFF``, and are cleared by the core reset and by a write of any
value. An event within four core cycles of a write's clear may be counted or lost, and one outside that
window is counted. Around a core reset, an event from six cycles before ``rst_n`` falls to four cycles after it
rises may or may not be counted, and a read of a cycle up to three cycles after the fall may still show the old
count. Status fields other than ``STOPPED``, and counters, lag the traffic by at most six core cycles. The
fields of one ``STATUS`` read are taken in the same cycle. ``LINK_ERROR`` is set when a
next-pointer read from a link RAM has bad parity, and only a core reset clears it.

Access timing
~~~~~~~~~~~~~

The registers of port *p* are held in the partition of its pair, which decides every write to them. Edges
below are core clock edges, counted from the ``axil_clk`` edge at which an access is accepted (edge 0): the
edge of the read address handshake, or of the later of the write address and write data handshakes. A read
address accepted at the edge that completes a write waits for that write, and its edge 0 is the first
``axil_clk`` edge after the write response is taken.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - a write to a port's register is decided, and the register or counter takes its new value
     - 5
   * - a read of a port's register takes its value
     - 5, the value in the cycle before
   * - ``ing_ready`` falls after a ``CTRL`` write that disables the port
     - 6
   * - ``axil_bvalid`` or ``axil_rvalid`` rises for a port's register or any other address from ``0x400`` to
       ``0x7FF``
     - 8
   * - ``axil_bvalid`` or ``axil_rvalid`` rises for ``ID`` or an address outside ``0x400`` to ``0x7FF``
     - 2

A write to ``CTRL``, ``POOL`` or ``LIMIT`` is decided from the state of both ports of the pair in the cycle
before edge 5. Every flit accepted up to then counts as held, and a port that can still accept a flit that
its partner has sent, or whose ``ing_ready`` is low for a mark, counts as able to receive.

Write rules
~~~~~~~~~~~

A bank pair is a pair of the buffer's eight banks: pair *r* holds banks 2 *r* and 2 *r* + 1, 128 slots. A port
may use only the pairs in its ``MASK``.

A port holds a flit from the flit's acceptance until its slot is freed, which is when the flit is read out
(three cycles before it is on ``egr_valid``).

A port is stopped when it is disabled, its ingress is closed with no flit left to judge, and it holds no
flit. ``STATUS.STOPPED`` shows this, as the read samples it. Until a port is stopped, the pairs in its
``MASK`` count as used and the port counts as holding flits, even when ``EMPTY`` already reads 1. After you
disable a port, poll ``STOPPED`` before you write its limits or mask, or enable the other port of the pair on
those pairs. A write that comes too early is refused with ``SLVERR`` and can be repeated.

The partition decides a write from the state of both its ports in the cycle of the decision, so no hold
follows a ``CTRL`` write. ``STOPPED`` reads 0 while ``ENABLE`` is set. On a disabled port it rises at most two
core cycles after ``ing_ready`` falls when the port then holds no flit, or one core cycle after its last flit
is read out.

The write rules are:

* ``POOL`` and ``LIMIT`` writes are refused unless the port is stopped.
* A ``CTRL`` write that changes ``MASK`` is refused unless the port is stopped. A write that clears
  ``ENABLE`` and changes ``MASK`` together is therefore refused.
* Clearing ``ENABLE`` is otherwise never refused.
* A ``CTRL`` write that sets ``ENABLE`` on a disabled port is refused if any of the conditions below hold,
  with the ``MASK`` that the write gives. A disabled port need not be stopped to be enabled again.

The conditions that refuse an enable are:

* ``L[v] > P`` for some VL *v*
* the reserve of some VL *v*, ``P`` minus the sum of ``L[u]`` over the other three VLs, is below 1
* ``P`` is more than 128 times the number of pairs in ``MASK``, less 64 (192 with two pairs, 64 with one,
  and every ``P`` with an empty ``MASK``)
* ``MASK`` names a pair that the other port of the pair names in its own ``MASK`` while that port is not
  stopped (an enabled port is never stopped)
* ``MASK`` names a pair in which the other port holds a flit, or a pair of the other port's copied mask while
  that port can still receive

The pool limit keeps one bank of the port's pairs beyond the reach of the flits it holds, which lets every
enqueue avoid the bank that the port reads (``doc/spec.rst``, "Bank choice"). With the defaults every port
can be enabled: ``P`` = 192 over two pairs, and each reserve is 48.

Ordering
--------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - enqueue and read-out of one queue in one cycle
     - both take effect; when the last flit leaves as a new one arrives, the new one becomes the head, and no
       flit or credit is lost
   * - grant and flit of one queue in one cycle
     - the grant is counted and the flit is enqueued; the flit leaves on that grant without another
   * - grant to an empty queue
     - held until the queue's next flit, which then leaves without another grant
   * - grant to a queue that holds 15 pending grants
     - dropped and counted in ``CNT_GRANT_DROP``; ``gnt_ready`` stays high and the other queues are served
   * - enqueue and read-out of one port in one bank in one cycle
     - does not occur while ``P`` is within its limit; the enqueue would be written and the read-out would
       wait one cycle
   * - two AXI4-Lite writes to one register
     - served one after the other, in the order of their address handshakes; the later one decides the value
   * - AXI4-Lite read and write of one register waiting together
     - the write is served first, and the read returns the new value
   * - limit write and enable
     - a limit write while the port is enabled is refused; an enable is judged with the limits as they are
       when it is decided
   * - disable of a port, then a limit or mask write to it, or an enable of the other port on its pairs
     - refused with ``SLVERR`` while the disabled port is not stopped at the decision, which
       ``STATUS.STOPPED`` shows
   * - counter clear and a counted event
     - free within four core cycles of the clear
   * - core reset and an AXI4-Lite write
     - the write completes and its register keeps the value
   * - AXI4-Lite reset and traffic
     - traffic in the buffer drains; new flits are dropped once ``ing_ready`` has fallen
   * - AXI4-Lite reset and an access in flight
     - the access gets no response; a write decided before the reset reaches the partition takes effect, so
       a counter clear may or may not happen, and every other register returns to its default
