Sorgue-IBUF specification
=========================

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch. A switch
chip carries four of them. Each pair of ports shares a buffer of 512 flits in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. An external egress
scheduler sees the queue status and grants flits out toward the crossbar.

The block is built in the ASAP7 PDK and runs at 937.5 MHz, which is 1.2 times the flit rate of a 200 Gb/s
port on 256-bit flits (781.25 MHz). Each port must carry 0.83 flits per cycle in and out at the same time.

What is seen at the ports and registers is specified in ``doc/interface.rst``. This page describes how the
block is built.

Hierarchy
---------

The design has two levels. The partition ``ibuf_pair`` serves two ports and is hardened once. The top
``sorgue_ibuf`` places eight copies, ``u_pair0`` to ``u_pair7``, and holds the egress retiming registers, the
AXI4-Lite subordinate ``u_regs``, a register bus relay for each partition (``u_relay0`` to ``u_relay7``), the
clock divider ``u_clkdiv`` and the reset pipeline. Pair *k* serves ports 2 *k* and 2 *k* + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``ing`` (one a port)
     - input register, parity checks, admission against the VL and pool counts, ``ing_ready``, and the copy
       of the limits and mask taken at the rise of ``ing_ready`` that ends a restart
   * - ``alloc``
     - 512-bit free map in flops, bank and slot choice for two enqueues in one cycle
   * - ``qtab``
     - 64 queues, each with its first two flits (slot and stored sideband), tail slot and pending-grant count
   * - ``link``
     - four link RAMs, with forwarding from a write to a read of the same slot
   * - ``deq`` (one a port)
     - queue choice, head advance, bank and link reads
   * - ``rdmux``
     - 8:1 read mux for each port, egress registers, queue status
   * - ``crd`` (one a port)
     - one credit for each freed flit
   * - ``pair_csr``
     - the registers of both ports, the write rules, the counters and the end of the register bus
   * - ``sram_bank``, ``link_ram``, ``clkgate``
     - wrappers around the SRAM macros and the clock-gate cell

Buffer organization
-------------------

A partition has eight single-port banks of 64 words by 256 bits (``fakeram7_64x256``). A slot is one word of
one bank, and its identifier is {bank, address}, 9 bits. The banks are grouped in four bank pairs, pair *r*
holding banks 2 *r* and 2 *r* + 1. Each port owns whole bank pairs through its ``MASK`` register, and the
register rules keep the masks of the two ports disjoint while either is enabled. The two ports therefore never
share a bank or a link RAM, and their enqueues and dequeues meet only their own port's.

The queues are linked lists of slots. Four 1R1W link RAMs of 64 words by 64 bits (``fakeregfile_64x64``) hold
the next pointers. Link RAM *r* holds the entries of bank pair *r*: the word address is the slot address,
bank 2 *r* uses bits 31:0 and bank 2 *r* + 1 bits 63:32, and the bit mask writes one half. The link entry of
slot *s* holds the next slot (9 bits), the stored sideband of the flit in that next slot (start, end and the
nine parity bits, 11 bits) and a parity bit over the pointer. VL and egress group are not stored, because the
queue gives them.

The queue table keeps the first two flits of every queue in flops. The bank read of a dequeue therefore always
comes from flops and is known a cycle ahead, and the link read fetches the third flit while the head is read.
This is what lets one queue send a flit every cycle: with only the head in flops, the link RAM's 218 ps
clock-to-output would leave the next head known only after the following edge, and a single queue would run at
half rate.

A 512-bit free map in flops marks the free slots, with a free count for each bank.

Pipeline
--------

Edges are numbered from the edge at which the partition's input register samples the flit (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - enqueue
   * - 0
     - the input register samples the flit; parity and the credit counts are checked in the next cycle
   * - 1
     - admission and the allocator choose the bank and slot; the free map bit is cleared
   * - 2
     - the bank write, the link write (at the old tail, or into the queue table when the queue holds fewer
       than two flits), the tail update and the queue status take effect

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - dequeue of a flit whose grant is held
   * - 2
     - the flit is in the queue table; the dequeue chooses its queue in the next cycle
   * - 3
     - the bank read of the head and the link read of the third flit are issued; the slot is freed
   * - 4
     - the 8:1 read mux output is registered; the link read data return to the queue table
   * - 5
     - the partition's egress output register
   * - 6
     - the top's egress retiming register, so the flit is on ``egr_flit`` in cycle 6

The allocator loop (free map, bank choice, slot choice, and the tail forwarded to the next cycle's link
write address) closes in one cycle. So does the dequeue loop, in which the link read data become the next link
read address.

Enqueue and dequeue of one queue commit at the same edge. When the last flit leaves as a new one arrives, the
new one becomes the head. A link write forwards to a link read of the same slot in that cycle, because the
link RAM's read-during-write result is not used.

Bank choice
~~~~~~~~~~~

Each port enqueues and dequeues at most one flit a cycle. The allocator chooses in the cycle after admission
and the bank is written in the cycle after that, so it compares against the bank that the port's dequeue reads
in that write cycle. Among the banks of the port's copied mask that have a free slot, it takes:

#. not the bank that the dequeue reads, unless no other bank has room;
#. of the rest, not the bank of the queue's tail, unless no other bank has room;
#. of the rest, the bank with the most free slots, the lower bank on a tie.

Spreading each queue over the banks keeps a drain of one queue from reading one bank for many cycles while
every returned credit brings a flit that can only go to that bank. Avoiding the dequeue's bank comes first
because a clash there costs a read cycle, while a tail bank only spreads the queue less.

The pool limit ``P`` of a port is at most 128 *n* - 64 for *n* pairs in its mask, so the flits that a port
holds can never fill all but one of its banks. Suppose the dequeue reads bank *X* and *X* is the only bank
with room. The other 2 *n* - 1 banks are then full, and every slot of the port's pairs that is not free holds
a flit that still counts in ``U``, either held or with its credit not yet returned. That is (2 *n* - 1) x 64
flits, plus the one in *X* that the dequeue reads, plus the one being enqueued, more than ``P``, which the
admission check never allows. An enqueue therefore always finds a bank with room other than the one being
read, and the dequeue never waits.

The RTL still handles the case that the limit excludes: when the only bank with room is the one that the
dequeue reads, the enqueue takes it and the dequeue waits a cycle, since a grant can wait and ingress cannot.
An enqueue never waits, and no flit that holds a credit is lost. Without the limit, a port with four banks and
``P`` = 256 can end with 192 stalled flits in three banks, so that every write and read of its live traffic
goes to the fourth, single-port bank, at most 0.5 flit a cycle each way.

Grants and dequeue
~~~~~~~~~~~~~~~~~~

Grants are counted for each queue in 4 bits, up to 15. A grant to an empty queue waits for the queue's next
flit, so a flit whose grant is already held leaves without a new grant. Each cycle the dequeue of a port
takes, round robin, one queue that has both a pending grant and a head flit.

A grant that finds its queue's count at 15 in the grant input stage is dropped and counted with the grants
that arrive while ``gnt_ready`` is low. ``gnt_ready`` does not fall for full counts. A port-wide stop would
let grants that wait at one empty queue hold back the grants of every other queue, and once the partner had
spent a VL's credits on those other queues, no flit could leave and no credit return, so the port would hang
until reset. The scheduler's own count per queue (grants sent less flits seen on egress) is never below the
block's count, so a scheduler that stays within 15 never loses a grant.

Credit protocol
---------------

Flow control follows the credit scheme of "Switching Fabrics with Internal Backpressure using the ATLAS I
Single-Chip ATM Switch", section 1.2. Each port has a limit ``L[v]`` for each of its four VLs and a pool
limit ``P``. The reserve of VL *v* is ``P`` less the sum of the other VLs' limits, the slots that the other
VLs can never take. VL *v* can borrow from the pool up to ``L[v]``. A reserve of at least one slot keeps each
VL free of deadlock, because a VL always has room for one flit whatever the others hold.

The partition keeps its own count of each VL and of the pool, and drops a flit that arrives without credit.
A flit counts only if ``ing_ready`` was high in the cycle before. After a disable or a reset (a restart),
``ing_ready`` rises only once every credit has been returned, and the partner and the block then start their
counts afresh together. A flit with bad sideband parity is dropped, because its VL and queue cannot be trusted.
The block marks it with one low cycle of ``ing_ready`` and keeps its counts, and the partner gives back the
credits it spent on that flit, so the port never has to drain and each VL keeps moving whatever another VL's
egress does. The cycles of the acceptance rules, the marks and the restart are given in *Sorgue-IBUF
interface*, "Acceptance" and "``ing_ready``".

The buffer of a pair is lent to its two ports in bank pairs of 128 slots. A port's pool is at most 128 slots
for each pair in its mask less 64, one bank, for the reason given under "Bank choice". With the default masks
each port has two pairs, and the defaults are ``P`` = 192 and ``L[v]`` = 48, a reserve of 48 for each VL.

Write decisions
~~~~~~~~~~~~~~~

The partition decides each write in one core cycle from its registers and the state of both ports in that
cycle. A port holds flits while its count of held flits (``held`` in ``ing``) is above zero, and the pairs in
which it holds them come from the allocator's free counts. It can still receive (``live`` in ``ing``) while
its ``ing_ready`` is high or was high in the cycle before, while a flit that arrived while it was high is in
the input stage, or while its ``ing_ready`` is low for a mark. A port is stopped when it is disabled, cannot
receive and holds no flit, and until then its ``MASK`` pairs count as taken on top of the pairs it holds or can
still receive into.

These terms are exact, because they are read in the cycle of the decision beside the logic that changes
them. A port 0 flit sampled in the cycle in which the partition takes a disable keeps port 0 able to receive
until the flit is admitted, and holding a flit after that, so an enable of port 1 on the same pair is refused
until the flit has left. An earlier design decided in the top from status copies a round trip old, and needed
an acknowledgement of the disable and a hold of ``STATUS.STOPPED`` after each ``CTRL`` write to be safe in
that case (``doc/design_review.rst``, R16).

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of ``doc/verification_models.rst`` settled these rules, and the RTL keeps them:

* The partner registers ``ing_ready`` and sends only after a cycle in which it saw it high. It counts the
  credits that return while ``ing_ready`` is low, because it cannot tell a run of marks from a restart before
  the fourth low cycle, and at the rise that ends a restart its reload replaces them.
* The partner keeps the VLs of its last two offers, so that it gives back exactly the credits of the marked
  flits. A mark copies no register, and a port counts as able to receive through its marks, since it rises
  again on the copy that it holds.
* A flit is judged by ``ing_ready`` in the cycle before, not by ``ENABLE``, so a flit in flight when a port
  is disabled is accepted and returns its credit. A core reset clears the record of that cycle.
* ``U[v]`` and ``U`` fall when the credit leaves on ``crd_valid``, so a credit still in the return path holds
  off the rise that ends a restart.
* The rise that ends a restart comes only after at least four low cycles and with the input stage empty. A
  flit offered in the first low cycle was sent on the old credits, and it is admitted in the next cycle and
  counted as held a cycle later. Testing for an empty port before then would let the partner reload its
  credits while that flit holds a slot, and the flit's credit would later give the partner ``P`` + 1.
* The partition copies ``L[v]``, ``P`` and ``MASK`` at the rise that ends a restart. Without the copy, a
  register reset in mid-traffic judges flits sent on the old credits against the default limits.
* The enable check takes the pairs of the other port's copied mask as taken while that port can still
  receive (see "Write decisions"), which covers a flit in its input stage that is not yet counted as held.
  On top of that, the other port's ``MASK`` pairs stay taken until the port is stopped.
* The allocator avoids the bank of the read planned for the next cycle before it avoids the tail's bank. The
  read is chosen a cycle ahead from the queue table after that edge, and a slot freed in a cycle is taken
  again only from the next cycle.

Register bus
------------

The top reaches the registers in the partitions over a register bus, one for each partition. ``u_regs``
serves the AXI4-Lite subordinate, answers ``ID`` and the addresses outside the port blocks itself, and passes
each access of port *p* to partition *p*/2. Each bus runs through a relay, ``ibuf_reg_relay``, which stands
beside its partition.

The bus replaced configuration and status buses that carried every register and status field. Each
partition took about 120 configuration wires from the register block and returned about 194 status wires to a
status copy in the top, so about 2,500 wires ran between the 16 um west strip and partitions up to 800 um away.
The top's first route, at commit ``1027be7``, left 608,556 router violations with 32% of the die over its
routing capacity, and setup after the top's clock tree missed mostly on those buses:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path group
     - endpoints
     - worst setup (ps)
   * - ``u_regs.cfg_enable`` to ``u_pairN/cfg_enable``
     -
     - -155
   * - ``u_regs.cfg_limit`` to ``u_pairN/cfg_limit``
     - 221
     - -130
   * - ``u_regs.cfg_clear`` to ``u_pairN/cfg_clear``
     -
     - -126
   * - ``u_regs.cfg_pool`` to ``u_pairN/cfg_pool``
     -
     - -111
   * - ``u_regs.cfg_mask`` to ``u_pairN/cfg_mask``
     -
     - -110
   * - ``u_pairN/sts_count`` to ``u_status.sts_count``
     -
     - -74
   * - ``u_pairN/sts_pair_used`` to ``u_status.sts_pair_used``
     -
     - -60
   * - ``u_pairN/sts_held`` to ``u_status.sts_held``
     -
     - -47

The partition's end of the bus is registered at its boundary, like every other partition port:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``cfg_rst_n``
     - in
     - 1
     - the AXI4-Lite domain's reset as the relay copies it on ``clk``; low returns the registers to their
       defaults and disables both ports
   * - ``cfg_request``
     - in
     - 1
     - changes once for each access
   * - ``cfg_write``
     - in
     - 1
     - the access is a write
   * - ``cfg_port``
     - in
     - 1
     - port of the pair
   * - ``cfg_offset``
     - in
     - 4
     - word in the port's block of ``0x40`` bytes
   * - ``cfg_wdata``, ``cfg_wstrb``
     - in
     - 10, 2
     - write data bits 9:0 and the strobes of bytes 0 and 1, all that any register field takes
   * - ``sts_done``
     - out
     - 1
     - changes once for each answer
   * - ``sts_error``
     - out
     - 1
     - the write was refused, answered with ``SLVERR``
   * - ``sts_rdata``
     - out
     - 32
     - read data

That is 54 wires for each partition. ``u_regs`` and the relays run on ``axil_clk`` and the partition on
``clk``. Counted in core edges from the ``axil_clk`` edge at which an access is accepted (edge 0), the access
moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - ``u_regs`` loads the access and toggles the request of the partition
   * - 2
     - the relay copies the request
   * - 3
     - the partition's boundary registers take it, and the change of ``cfg_request`` starts the access
   * - 4
     - the access register of ``pair_csr`` takes the word and the write data merged by strobes into the
       current value
   * - 5
     - the write is decided and the register updated, or the read value taken; ``sts_done`` toggles with
       ``sts_error`` and ``sts_rdata``
   * - 6
     - the relay copies the answer
   * - 8
     - ``u_regs`` sees the toggle returned and loads ``axil_bvalid`` or ``axil_rvalid``

A relay holds a request for whole ``axil_clk`` cycles, so the partition takes the change of the toggle and
not its level, and takes each access exactly once. The answer stays on ``sts_*`` until the next access. The
wires across the die, between ``u_regs`` and the relays, have two core cycles on ``axil_clk``. The
crossings between the clocks, from the relay into the partition and back, are ordinary single-cycle paths of
the core clock beside the partition, with no timing exception.

The relay copies ``cfg_rst_n`` on ``clk`` from the AXI4-Lite domain's live signal (``axil_live`` in the reset
pipeline), which is known from power-on while the divider is stopped and stays low until the relays have been
reset. A relay flop on ``axil_clk`` would miss the reset at power-on. The partition registers ``cfg_rst_n``
once more, so its registers return to their defaults three core cycles after the top's AXI4-Lite logic, and
are out of reset three core cycles before the first access after an AXI4-Lite reset can reach them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - input port
     - 1.0667 ns
     - both levels
   * - ``axil_clk``
     - ``clk`` through the clock gate in ``u_clkdiv``, enabled on alternate cycles
     - 2.1334 ns
     - the top's AXI4-Lite logic and registers
   * - ``clk`` in scan shift
     - input port
     - 10 ns
     - every flop

Nothing is asynchronous. ``axil_clk`` is derived from ``clk`` and its edges coincide with ``clk`` edges, so
paths between the two domains are timed as ordinary synchronous paths. ``axil_clk`` reaches the relays beside
the partitions as well as the west strip.

The divider's toggle flop is held at zero while both resets are low together, so the divider stops. It
starts again only when ``rst_n`` rises, so copies that leave a joint reset together restart at the same core
edge and run in phase, whichever reset rises first. It keeps running through either reset alone. In scan
mode ``scan_mode`` opens the gate and ``axil_clk`` equals ``clk``.

The top's clock enters at the west edge and runs east along the middle channel as a trunk of BUFx16f
cells: three repeaters 80 um apart from the root to the trunk's middle, then one buffer for each half and a
junction west of each column, which feeds the clock pins of its two partitions and a tap for the north strip.
With a single BUFx16f on the 320 um from the root to the middle, the middle read 330 ps of slew. The 207 um
from the middle to each half and the 210 um from each strip tap up its channel to the north tap are repeated
in the same way, no run longer than 90 um (two repeaters each): unrepeated, the halves read 149.9 ps and a
north tap 137.1 ps at SS in run ``b0-ports-signoff-1``, under A0's 160 ps but over B0's 120 ps, and B0
keeps the clock tree as A0 leaves it.

The divider's gate takes its clock from the root on a branch of its own, and the tree behind it reaches the
relays beside every partition, some 820 to 880 ps deep. The phase register that enables the gate drives
``axil_phase`` as well, so it stays on the tree of the port registers, and its path into the gate's enable
spans the whole depth of the divided tree against the gate's 60 ps of setup. The register is therefore clocked
from the net ahead of its leaf buffer, about 26 ps before its neighbours and within the port skew.

The SRAM clock pins are clocked about 40 ps ahead of the registers. The macros need 50 ps of hold at every
corner, and a flop at the fast corner gives about 40 ps, so without the advance each of the 2,680 SRAM inputs
of a partition would need hold buffers, far beyond the limit of 10% of the cell area.

Resets and modes
----------------

Resets are synchronous and active low. ``rst_n`` is registered twice in the top and once more in each
partition. ``axil_rst_n`` is registered first on ``clk``, in the core copy (``axil_rst_core_n`` in the reset
pipeline), and then in the AXI4-Lite domain, which stays in reset until an ``axil_clk`` edge has seen it. The
core copy loads the port only in the core cycle that ends at an ``axil_clk`` edge, so the path from the port
keeps the two core cycles of the AXI4-Lite budget. A second flop samples the port at every core edge. It is
used only during a core reset, to pull the copy low at the core edge after an ``axil_clk`` edge, so that the
copy is known at power-on, when the divider's phase is not, and it never changes the copy in normal operation.
While both resets are low, the divider is stopped, the copy stays low and ``axil_rst_n`` is not sampled. An
``axil_rst_n`` that rose first is taken at the first ``axil_clk`` edge after ``rst_n`` restarts the
divider. What each reset alone does to traffic in flight is given in the reset table of *Sorgue-IBUF
interface*, "Clocks and resets".

The modes are ``func`` and ``shift``. Full scan uses mux-D scan flops (``SDFH*``, which have no asynchronous
reset) and clock gates with a test enable (``ICG*``). ``scan_mode`` opens every clock gate and the divider,
and ``scan_en`` selects shift. Each partition has four chains, and the top has four chains of its own, so
the top has 36 scan inputs and 36 scan outputs.

Floorplan
---------

The die holds two rows of four square partitions, all in orientation R0. Column *c* holds pair *c* in the
south row and pair *c* + 4 in the north row. Ingress and credits sit on the south edge, beside the link
layer. Egress, queue status and grants sit on the north edge, toward the crossbar. The AXI4-Lite port sits on
the west edge.

Partition size
~~~~~~~~~~~~~~

The macros of a partition cover 8 x 33.25 x 46.8 + 4 x 8.36 x 28.0 = 13,385 um\ :sup:`2`. Standard cells
and macros together fill 54% of the partition's core at placement, so with ``A`` um\ :sup:`2` of standard
cells the side is the square root of (13,385 + ``A``) / 0.54. For 4,000 to 5,000 um\ :sup:`2` of cells
that is 180 to 184 um. Trial synthesis settles ``A``.

Synthesis gave 31,279 cells (7,291 flops) and about 4,800 um\ :sup:`2` of standard cells. Port buffers,
timing repair and the scan flops added 18% of cell area at placement, so the partition's core is 190.62 um
square for 54% utilization at placement. The die grows with it, to about 16 + 4 x 190.62 + 3 x 12 + 4 = 819
um by 8 + 2 x 190.62 + 12 + 14 = 415 um. Partitions sit on a 0.192 um grid in y, so that the top's free M6
tracks line up across them.

A column of four banks is 187.2 um tall and does not fit, so the banks stand in three columns. Banks 0 to 2
stand on the west edge (MY, pins facing east) and banks 4 to 6 on the east edge (R0, pins facing west), flush
with the south edge. Banks 3 (R0) and 7 (MY) stand back to back in the middle, pins facing the side columns.
Each port's default banks face one datapath channel of about 24 um, port 0 on the west and port 1 on the
east. Ingress enters on the south edge below its channel, the write data run north in the channel, and the
read muxes and egress registers sit at the north end, under the egress pins. The link RAMs, free map and
queue table sit in the central column between the channels. Reset, scan, ``cfg_*`` and ``sts_*`` pins share
the south edge between the two ports' ingress pins.

The clock pin is at mid-height of the west edge, in the gap between banks 1 and 2. The top reaches the clock
pins of both rows from the middle channel through equal branches in the vertical channels, where a pin on
the south edge would put the two rows about 196 um, and about 55 ps at SS, apart.

Partition layout as built
~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement showed 19% of the partition over its routing capacity. Every bank connects to both ports,
so read and write data cross between the two channels, and the link RAMs' blockages on M1 to M4 cut the
crossing band above banks 3 and 7. The built partition therefore differs from the first floorplan in these
points:

* The link RAMs stand 10 um below the north core edge, at the sides of the centre column, with link RAMs 0
  and 1 in MY and 2 and 3 in R0, pins facing the queue table between them.
* Banks 0 and 1, and banks 4 and 5, stand 2.16 um apart, which keeps the router off their abutted edges.
* The south pins sit in the channels, alternating between M3 and M5, with each port's configuration and
  status pins beside its ingress pins toward the middle. This layout predates the register bus, whose pins
  take the place of those configuration and status pins. The clock pin is on M4 at y = 97.92 um.
* Placement density is 0.45, with low density beside the macros' pin edges, and the routing adjustments are
  0.3 on M2, 0.25 on M3 and 0.1 on M4 to M6.
* The power grid has M5 straps every 2.7 um and M6 strap pairs in every fourth group of three tracks. One strap
  pair over each 8.36 um link RAM gave 1.84% of drop there, against the partition's 1.2%.
* The SRAM clock pins get a latency of -80 ps at SS when the tree is built, which places them 39 to 47 ps ahead
  of the registers at FF.
* A gate on ``scan_mode`` holds each ``scan_out`` low outside test mode, as the RTL ties it.
* Each ingress and grant input takes its port buffer, a BUFx4, within 6 um of its pin, and each scan output a
  BUFx16f, placed along the edge and fixed like the buffers of the crossing outputs (Drivers).
* The partition's router takes no cut on V2 to V5 within 0.1 um of the partition's edges, nor on the cut
  layers next to an edge pin over the pin and 0.1 um beyond it. The top reaches an M5 edge pin through its own
  V5 on a free M6 track over the pin, which the partition's router cannot see, and a partition cut on the same
  M5 track one M6 track away would stand 32 nm from it, under the 33 nm of V5 spacing.

Die
~~~

Channels between partitions are 12 um. A west strip of about 16 um holds the AXI4-Lite subordinate, the clock
divider and the reset pipeline. A north strip of about 14 um holds the 4,352 egress retiming flops and the
output buffers, and a south strip of about 8 um holds the input buffers. With 182 um partitions the die is
16 + 4 x 182 + 3 x 12 + 4 = 784 um wide and 8 + 2 x 182 + 12 + 14 = 398 um tall.

As built in run ``release-11`` (commit ``f686790``), the partitions are 198.18 um square and stand on a
0.576 um step, the least common step of the M3 to M7 pitches, so that their pins meet the top's tracks. The
channels are 9.180 um between the columns and 11.484 um between the rows. The south strip is 12 um, because
hold buffers and relays pushed port buffers off their pins in 8 um. The die is 840.402 um wide and 434.160 um
tall (364,869 um\ :sup:`2`).

Each register bus relay stands beside its partition, under the partition's register bus pins on its south
edge: in the south strip for the south row, and in the channel between the rows for the north row. Only the
54 wires of each bus then run from the relay to the partition, and the wires from the west strip reach the
relays over two core cycles.

Routing
~~~~~~~

Partitions route up to M6 and the top up to M7. The partition leaves every third M6 track free for the
top's east-west wiring, and the spine crosses the partitions on M7. Ingress and credits of the north row and
egress, status and grants of the south row cross one partition on M7.

The first top layout ran each of these as one wire of about 212 um from a BUFx12f at the channel edge.
Extraction gave 3.2 kohm and 58.6 fF for such a wire (0.276 fF/um, against the 0.147 fF/um planned), and 327
to 473 ps of slew at the far partition's pin against the 160 ps limit (``runs/top_route.rst``). The wire's own
RC product is near 190 ps, so no driver at its end can meet 160 ps, and a trial with 0.16 um M7 wires left
57,807 router violations. Every crossing is therefore repeated once inside the partition that it crosses, in
the feedthrough band described below.

A top wire whose driver and loads stand in different partition columns gets a BUFx12f repeater in each
vertical channel that it crosses, and its spans cross the partitions on the free M6 tracks. Wires that end at
a west port, the scan outputs among them, cross every partition near their port's height, 1.536 um apart
(two free M6 tracks), and climb in the channel next to their driver with a repeater every 100 um, so that no
span bends across a partition. Where these wires ran at heights spread over the row, the last span from the
first channel to the west strip climbed up to 170 um across the west column, and scan output buffer inputs
read up to 333.3 ps in ``release-2`` (``runs/scan_out.rst``).

The top's placement prices every signal wire on M6 and M7, which suits the crossings and the channel wires,
but the short nets of the strips are routed on the low layers. After hold repair the top therefore repairs
slew once more on its routed and extracted wires, to B0's 120 ps less 10%, 108 ps, in two rounds, each
judged on a fresh extraction: a driver is resized, or its net split halfway. A0's own limit is 160 ps; the top
aims at B0's because the B0 ECO may move few cells and keeps the clock tree, and on the top of ``release-3``
it left relay scan enables, egress output ports and the trunk's halves over 120 ps. The net of an output port
is judged at the port: its driver is resized, or the port buffered at its pin, since hold repair makes some
port buffers HB1xp67, which has no larger size (``qs_nonempty[497]`` read 120.6 ps against 120 ps at its port
in ``release-3``, where the stage read the net at the buffer's pin). A net that a partition pin drives is split where the halfway point along its route lies in a strip
or channel. Any other net is split only if it spans at most 100 um and reaches no partition, since a point over
a partition would be legalized far off.
The crossings keep their BUFx16f drivers. In run ``slew-trial-1``, on the hold stage of ``release-1``, the
stage took the scan enable nets of the south strip, which read up to 304 ps, under the limit, and in run
``scan-out-3`` u_pair0's scan outputs, which run 175 um up the west strip.

Feedthrough band
~~~~~~~~~~~~~~~~

Each partition holds 624 feedthroughs, one BUFx16f each with no register, in a band of cell rows at the
middle of its core height. Both pins of a feedthrough are M6 pins inside the band, and the top reaches them
from M7: a crossing comes down on the input pin and leaves from the output pin on another track. A crossing
is then two straight M7 segments, each of at most about 110 um (98 um from a partition edge to the band, plus
the 11.6 um channel between the rows), with about 1.65 kohm and 30 fF each.

One partition design serves both rows, so the feedthroughs carry different signals in each row:

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - port
     - width
     - in a north-row partition
     - in a south-row partition
   * - ``feed_north_in``, ``feed_north_out``
     - 612
     - egress, queue status and ``gnt_ready`` of the south neighbour, on their way to the north strip (612)
     - ingress of the north neighbour, from the top's south edge to its pins (546)
   * - ``feed_south_in``, ``feed_south_out``
     - 12
     - grants of the south neighbour, from the top's north edge to its pins (12)
     - ``ing_ready`` and credits of the north neighbour, on their way to the top's south edge (8)

The bits are assigned by port, so that the two pins of a feedthrough stay on the same half of the
partition. For port *p* (0 or 1) of the neighbour:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - signal
   * - ``feed_north`` 273 *p*
     - ``egr_valid`` or ``ing_valid`` of port *p*
   * - ``feed_north`` 273 *p* + 1 + *k*
     - bit *k* of the port's 272-bit ``egr_flit`` or ``ing_flit``
   * - ``feed_north`` 546 + 33 *p* + *q*
     - ``qs_nonempty`` of queue *q* (0 to 31), then ``gnt_ready`` at *q* = 32
   * - ``feed_south`` 6 *p* to 6 *p* + 5
     - ``gnt_valid``, then ``gnt_queue`` bits 0 to 4
   * - ``feed_south`` 6 *p* to 6 *p* + 3
     - ``ing_ready``, ``crd_valid``, then ``crd_vl`` bits 0 and 1

A south-row partition leaves ``feed_north`` bits 546 to 611 and ``feed_south`` bits 4, 5, 10 and 11 unused
(66 and 4 feedthroughs). The top ties their inputs low and leaves their outputs open.

Tracks
^^^^^^

In a column, the segments of up to 1,178 crossings run side by side through the channel between the rows,
so every crossing must keep its own M7 track there. A segment that runs over a partition edge must also miss
the pins on that edge that the top reaches from M7. The crossing pins of the partition therefore stand on
four disjoint sets of M7 tracks:

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - set
     - pins
     - count
     - edge
   * - ingress
     - ``ing_valid``, ``ing_flit``
     - 546
     - south
   * - credit
     - ``ing_ready``, ``crd_valid``, ``crd_vl``
     - 8
     - south
   * - egress
     - ``egr_valid``, ``egr_flit``, ``qs_nonempty``, ``gnt_ready``
     - 612
     - north
   * - grant
     - ``gnt_valid``, ``gnt_queue``
     - 12
     - north

The band's pins follow these rules:

* The input pin of ``feed_north`` bit *i* stands on the egress track of bit *i*, and its output pin on the
  ingress track of bit *i*. Bits 546 to 611 have no ingress partner, and their output pins take free tracks
  outside the four sets.
* The input pin of ``feed_south`` bit *j* stands on the credit track of bit *j*, and its output pin on the
  grant track of bit *j*. The four bits without a credit partner take free tracks for their inputs.
* The offset between the two pins of a feedthrough is wired inside the band on the partition's own layers.

With these rules, a segment over a north-row partition runs between its south edge and the band on an egress
or credit track, where that edge has none of its own pins, and between the band and its north edge on an
ingress or grant track. A south-row partition is crossed the same way in the other direction.

M7 tracks lie at 0.016 + 0.064 *k* um in the partition, and the partition stands on a 0.576 um grid, so
they are the top's. The top's M7 straps cross every partition at the same places in its own coordinates
(``flow/top_m7.tcl``), and no pin that the top reaches on M7 may stand within the 0.64 um window round a
strap. That leaves 62 of every 81 tracks, about 12 a micron. An edge pin is an M5 pin on the M5 track
nearest its M7 track, at most 0.020 um off it, and 1.536 um long, so that it passes under eight of the top's
M6 tracks on which the top can step from M7 down to it. A band pin is an M6 rectangle 0.192 um long on one of
the partition's own M6 tracks, centred on its M7 track, clear of the M6 supply straps. Pins on neighbouring M7
tracks never stand on neighbouring M6 tracks, where the top's two V6 cuts onto them would be too close.

The south edge under banks 3 and 7 cannot take pins, so the ingress and credit tracks fill about four
fifths of the tracks over the two datapath channels. The egress and grant tracks take the rest of the
channel tracks and spread over the central column, which is free of macros at mid-height. The band therefore
runs from the west channel to the east channel, about 123 um with about 1,470 usable tracks for the 1,248
band pins, and the feedthrough cells stand in the channels and the central column.

Drivers
^^^^^^^

At SS a BUFx12f drives like about 0.87 kohm (327 ps of slew on 3.2 kohm and 58.6 fF in the first layout). On a
110 um segment the wire alone adds about 59 ps, so a BUFx4f-class cell (about 2.6 kohm) gives about 240 ps and
a BUFx12f 120 to 128 ps. A BUFx16f gives about 105 ps. Every driver of a segment is therefore a BUFx16f:

* the feedthroughs,
* the partition's output buffers of the pins that start a crossing (egress, queue status and ``gnt_ready``
  on the north edge, ``ing_ready`` and credits on the south edge),
* the top's strip drivers of the north row's ingress and of the south row's grants.

The strip drivers of the north row's ingress stand 3.24 um and 4.59 um below the south row's edge in turn
along x, under their pins' x and below the rows of the register bus relays, so that their segments start at
the partition and not 12 um lower at the die's edge, where they climbed the strip on M5. The ports' own wires
cross the strip instead. The grants' drivers stay at their pins in the north strip.

These nets are held to 120 ps, the B0 limit, already in A0. B0 keeps the pins and the band where they are and
can only resize cells, and resizing 1,244 drivers a partition, with the cells that legalization moves for
them, would exceed the 3% of the partition's cells that B0 may move. No other buffer may stand on a
feedthrough's nets. The sizing is confirmed on one extracted segment before the pins are fixed
(``runs/feedthrough.rst``).

In the routed die the estimate does not hold, and the wire rather than the driver sets the slew. On the top of
run ``release-1`` (commit ``d39995f``), timed at SS on the flow's extraction, which agrees with sign-off's, a
strip driver's BUFx16f has 28.5 ps at its output and the band input 98 um away reads 116.6 ps, on 1.4 kohm and
32.5 fF. A feedthrough's timing view gives 95.9 ps at its output pin, since its band wire runs up to 30 um
inside the partition, and the next segment then reads 166.9 ps at the north partition's ingress pin, which
loads it with 9.7 fF of its own wire. No larger driver brings such a segment to 120 ps. The segments must be
shorter, about 70 um with a second band in each partition, or the crossing tracks spread to lower their
coupling, and both move the partition's pins. A0 keeps the 120 ps rule on these nets, and the crossing pins
that miss it stand in ``signoff/pending`` with their figures (``runs/release.rst``).

The few segments that still read over 138 ps after the top's slew repair get M7 of 0.16 um, the layer's
next width, which has a fifth of the resistance and takes five tracks (``runs/wide_crossings.rst``). A
segment that lost its track to a neighbour at the partition's edge is among them.

Outline
^^^^^^^

The 624 feedthroughs take 200 um\ :sup:`2` (BUFx16f, 1.188 x 0.27 um), and the 620 crossing outputs'
buffers grow from BUFx2 to BUFx16f, another 145 um\ :sup:`2`. The band's ports get no port buffer. To stay at
54% at placement, the core grows from 191.43 um to about 193.6 um, and the die to about 197.9 um square
(39,170 um\ :sup:`2`), inside the die-area goal of 37,400 to 39,300 um\ :sup:`2`. The top keeps its partition
columns 40 strap pitches (207.36 um) apart, so the channels between columns narrow to about 9.4 um.

As built in run ``release-11``, the core is 193.86 um square for 54.78% at placement, and the die 198.18 um
square (39,275 um\ :sup:`2`). The netlist grows by about 22% in placement and the taps add 2%.
The floorplan counts 17.7% of growth, because counting all of it would put the die over its goal.

Power grid
~~~~~~~~~~

The partition grid has M1 and M2 rails, M5 straps over the banks and M6 straps no wider than the two tracks
between the free ones, with its pins on M6. The top grid has M7, M8 and M9 straps and is fed from bumps on
M9. Static IR drop is limited to 3% of the supply in all. The drops of the two levels add, so 1.2% is given
to the partition and 1.8% to the top. Macro power is taken as 5 mW for each bank and 2 mW for each link RAM.

Top grid
~~~~~~~~

The top grid is sized at the limits' corner, 0.63 V, for the workload's 928 mW (run ``release-11``, whose power
comes from the typical corner), so each supply net carries 1.47 A. A partition draws 113.3 mW, 180 mA at
0.63 V and 4.6 A/mm\ :sup:`2` over its 198.18 um square, and the top's 1.8% is 11.3 mV. Holding the typical
power at the lower supply overstates the current, because the power falls with the supply.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - layer
     - strap width (um)
     - VDD and VSS pair pitch (um)
     - share of the layer for each net
     - resistance for each net (ohm a square)
   * - M7
     - 0.288
     - 5.184
     - 5.6%
     - 7.2
   * - M8
     - 2.0
     - 6.0
     - 33%
     - 1.2
   * - M9
     - 4.0
     - 10.0
     - 40%
     - 1.0

The kit gives M8 and M9 no resistance, so they take M7's 0.401 ohm a square, as sign-off does.

The bumps stand in a checkerboard on a 40 um pitch, with 16 um pads, centred on the die so that the outer
bumps lie about half a pitch from its edges (20.2 um in x and 17.1 um in y on the 840.402 x 434.160 um die).
Each net then has one bump in 3,200 um\ :sup:`2`, 231 bumps in all, and a bump over a partition feeds about
15 mA. A bump is a pin of its net wherever its pad covers an M9 strap of that net.

Most of the drop is the spread of each bump's current through M8 and M9. For a sheet of R ohm a square fed at a
pad of half width a = 8 um, with the bump's share of the die a disc of radius r = 31.9 um, the drop to the edge
of the disc is about I R / 2 pi x (ln(r / a) - 1/2), which is 15 mA x 1.1 ohm / 2 pi x 0.88 = 2.3 mV for the
mesh above. The earlier 1.6 um straps on a 10.8 um pitch (2.7 ohm a square) give 5.7 mV by the same estimate.
M8 and M9 carry no signal, so their straps take most of the layer. M8 allows no wire wider than 2.0 um, and a
wire of 1.0 um or more asks 1.0 um of spacing on both layers. Bumps cut to whole pitches inside the die left
35 to 39 um to the edges, where the drop came out about twice that of the middle.

The M7 straps stand at the centres that the partitions keep free of pins (``flow/top_m7.tcl``). Each crossing
of an M7 strap with a partition's M6 pin has a via and carries about 20 uA (180 mA over about 9,200 crossings
for each net), 0.16 mV even through one cut of 8.2 ohm. An M7 strap collects 0.15 mA between two M8 straps of
its net and drops 0.15 mV along them. Straps of 0.416 um, the widest that the 0.64 um window takes with its
0.072 um spacing on each side, changed the solved drop by less than 0.1 mV, so M7 stays at 0.288 um and leaves
its tracks to the crossings.

The M5 and M6 straps of the strips and channels are those of the first grid. The top's worst cells are the
ingress input buffers in the south strip, which take their current through the strip's 0.12 um M5 straps and
see about 3 mV more than the partition pins.

Solved at 0.63 V with each partition's current spread along its supply pins (``make own-ir``), the routed top
of run ``release-11`` gives 0.33% (2.1 mV) at the partition pins on both nets, and 0.99% (6.2 mV, VDD) and
1.02% (6.4 mV, VSS) at the top's cells, at strip drivers of the north row's ingress in the south strip
(``input1890`` and ``input2519``), which stand under the relays. In run ``release-10``, with those drivers at
their pins, the top's cells read 0.90% and 0.87%. Sign-off's IR check, which draws each partition's current at
one node, reads 2.36% and 1.84% at the middle nodes of ``u_pair1`` and ``u_pair0`` (``signoff/pending``).

Timing budgets
--------------

The targets hold at SS, 0.63 V and 100 C, and hold is also checked at FF. The period is 1,066.7 ps less
30 ps of setup uncertainty, with 5% derates on cells and nets and 10% on the SRAM macros, whose Liberty is
typical only. Every figure that rests on the SRAM models is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - top port
     - input delay (ps)
     - output delay (ps)
   * - ``ing_valid``, ``ing_flit``
     - 427
     -
   * - ``gnt_valid``, ``gnt_queue``
     - 533
     -
   * - ``crd_*``, ``qs_nonempty``, ``ing_ready``, ``gnt_ready``
     -
     - 427
   * - ``egr_valid``, ``egr_flit``
     -
     - 587
   * - AXI4-Lite, against ``axil_clk``
     - 1,067
     - 1,067
   * - every other port
     - 533
     - 533

Port budgets count from the mean clock arrival at the registers. Every partition input and output is
registered at the partition boundary, and the top gives each partition its share of the budgets above. The
register bus runs between the relay beside each partition and the partition's boundary registers, and keeps
the general 533 ps.

The ports of the south and north edges are crossings for one row of partitions, and one design serves both
rows, so their shares are those of the crossing row. A crossing adds, at SS:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of a crossing
     - budget (ps)
   * - the top's strip driver (input) or port buffer (output)
     - 45
   * - segment from the partition edge or the die edge to the band
     - 25
   * - feedthrough, pin to pin, with the next segment as its load
     - 100
   * - segment from the band to the partition edge or the die edge
     - 25
   * - in all
     - 195

The first layout budgeted 140 ps for a crossing (port buffer 45, a 200 um wire 75, strip and channel wire 20).
Grants take 32 ps more than these shares (760 ps against 728), because a south-row grant's feedthrough and
last segment read about 106 and 34 ps at SS on the routed top.
Egress goes into the top's retiming flops, so its budget is what the two segments and the feedthrough leave
after those flops' setup time (30 ps) and the clock skew allowed between the levels (75 ps). The partition's
own output buffer counts inside its share.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - partition ports
     - input delay (ps)
     - output delay (ps)
   * - ``ing_valid``, ``ing_flit``
     - 622, at least 25
     -
   * - ``ing_ready``, ``crd_*``, ``qs_nonempty``, ``gnt_ready``
     -
     - 622
   * - ``gnt_valid``, ``gnt_queue``
     - 760, at least 25
     -
   * - ``egr_valid``, ``egr_flit``
     -
     - 255
   * - ``cfg_*``, ``sts_*``, ``rst_n`` and the scan ports
     - 533
     - 533
   * - every port but the band's in scan shift (10 ns)
     - 5,365
     - 5,365
   * - ``feed_*_in`` to ``feed_*_out``, in both modes
     - 100 pin to pin
     -

Ingress and grant inputs take 25 ps of outside minimum delay, about what the top's port buffer and a segment
take at FF. One row of partitions receives them through the other row's feedthroughs and the other row
straight from the top's ports, and one design serves both. Padding them in the partition for a zero outside
delay put four hold cells (about 225 ps at SS) on paths that the feedthrough row needs fast, so the top pads
the row that it reaches straight from its ports where that row needs more.

The top reads a partition's timing view at the transition that a segment delivers, 80 to 145 ps at SS, where
a BUFx2 gives about 19 ps. The layout's repair in the partition therefore times setup at the crossing inputs
with 120 ps, the limit to which the top holds these nets (``constraints/ibuf_pair_flow.sdc``), while
sign-off keeps the BUFx2, which its port check asks for at both edges. Each of these inputs has its port
buffer at the pin, so that the segment ends on a small load and the first cell takes the slow edge.

The top times a whole crossing through the partition's timing views, which carry the feedthrough arcs, and
the flat timing check times it through both netlists. The crossing nets (the band's ports, the crossing
outputs and the top's strip drivers) are held to 120 ps of transition.

The maximum transition is 160 ps, hold uncertainty is 5 ps, and clock skew through the hierarchy is at most
100 ps. SLVT cells are at most 28% of the cells, and hold buffers at most 10% of the standard-cell area.

The critical paths are the allocator loop, the 8:1 read mux across the partition's banks and the 4,352-bit
egress spine.

Revision B0
-----------

B0 raises hold uncertainty to 10 ps and cuts the maximum transition to 120 ps. A0 ships without them. The B0
change is an ECO on A0's routed partition and top. It may resize and add cells but adds no flop, and moves at
most 3% of the standard cells of a partition. Macros, pins, the power grid and the clock tree stay frozen,
and the logic stays equivalent to A0. The A0 layout is built for it: the SRAM clock advance and the free HB
delay cells keep the partition's hold endpoints few, and the partitions keep their whitespace, so that a
larger cell mostly fits where the smaller one stood. How the ECO is run and checked is in ``eco/README.rst``.

Moved cells
~~~~~~~~~~~

A standard cell of A0's layout counts as moved when the ECO displaces it (its origin or orientation
changes), resizes it (its cell changes) or removes it, and every cell that the ECO adds counts as moved. A
cell that is both resized and displaced counts once. Taps and fill are not counted, and the share is taken
over the standard cells of A0's partition, 47,727 in the layout of ``pair-signoff-7``. The ECO stage and the
check ``b0-cells`` give displaced, added and resized cells separately. The top is not a partition, so its
share is given without a limit.

The ECO displaces no cell of A0. A driver is resized only where the larger cell fits in its own place, and
is buffered otherwise, so the moved cells are the added and resized ones.

Result
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition
     - A0 layout with B0's figures
     - B0
   * - cells resized, added, displaced
     -
     - 24, 67, 0 (0.19% moved)
   * - pins over 120 ps at SS, worst slew
     - 28, 135.8 ps
     - 0, 104.7 ps
   * - setup at SS, hold at FF
     - +45.8 ps, +6.2 ps
     - +45.7 ps, +6.1 ps

The first column is the layout of ``pair-signoff-7`` as the ECO stage of run ``pair-b0-eco-1`` timed it, with
B0's constraints on sign-off's parasitics, and the second is sign-off run ``pair-b0-signoff-2``
(``runs/b0_eco.rst``). Hold at FF was already met with
10 ps, so the ECO added no hold cell in the partition, and 67 buffers and 24 larger drivers brought every
slew under 120 ps.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - level
     - cells (estimate)
     - flops (estimate)
     - SRAMs
   * - ``ibuf_pair``
     - 25,000
     - 7,400: free map 512, queue table 3,300, data registers 3,300
     - 12
   * - ``sorgue_ibuf``
     - 12,000
     - 5,300: egress retiming 4,368, registers 900
     - 0
   * - total
     - 212,000
     - 64,500
     - 96

The top also needs a buffer at each of its 9,607 switching ports, and each partition about 1,400, so the top
is likely near 19,000 cells. With the register bus, the top's register logic is 152 flops in ``u_regs`` and
54 in each relay, and each partition's ``pair_csr`` holds 353.

The estimates above did not hold, and the design keeps its eight banks and 96 SRAMs rather than being cut to
them. As placed in run ``release-11`` (commit ``f686790``, ``make cell-counts``), each level holds these
standard cells, taps and fill aside. The partition's post-route ECO changed no cell in that run, so the routed
database that ``make cell-counts`` reads is the layout that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - ``ibuf_pair``
     - ``sorgue_ibuf``
     - die (8 partitions and the top)
   * - synthesized logic (scan flops and their gates included)
     - 32,454
     - 10,707
     - 270,339
   * - port, strip and crossing buffers
     - 1,201
     - 9,690
     - 19,298
   * - feedthrough buffers
     - 624
     - 0
     - 4,992
   * - timing and slew repair
     - 11,850
     - 4,472
     - 99,272
   * - clock tree
     - 481
     - 383
     - 4,231
   * - hold repair
     - 2,778
     - 1,722
     - 23,946
   * - scan output gates and buffers
     - 4
     - 40
     - 72
   * - placed in all
     - 49,392
     - 27,014
     - 422,150
   * - estimate
     - 25,000
     - 12,000
     - 212,000
   * - taps and fill
     - 512,027
     - 1,351,341
     -

Synthesis gave 33,741 cells for the partition and 9,982 for the top, so the logic alone is 1.3 times the
partition's estimate and near the top's. Repair, the clock tree, hold repair and the buffers at the ports and
crossings then add 15,651 cells to each partition and 17,032 to the top, which is more than the top's whole
estimate. The planned size of the design is therefore about 420,000 placed cells, twice the estimate of the
requirements.