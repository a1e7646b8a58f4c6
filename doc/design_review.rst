Design review
=============

The plan of Sorgue-IBUF was reviewed before any design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported only faults that they could show with a failing case.
The table keeps each finding, its fix in the plan, and the test or run that covers it. Runs named
``test=...`` are runs of the testbench (``tb/runs.txt``). Layout runs are recorded in ``runs/``.

The move of the per-port registers into the partitions behind the register bus (``doc/spec.rst``, "Register
bus") was reviewed the same way, by working concrete cases through the RTL of commit ``1ac8c65``. No fault
showed, so rows R17 to R21 give each case as checked, with the bench run that covers it where one does.

The feedthrough band (``doc/spec.rst``, "Feedthrough band") was reviewed twice. Rows R22 and R23 are the faults
found in the plan of the band before it was specified, and rows R24 to R29 the faults that a second reviewer,
who had only the requirements and the revised specification, found in the specification. Rows with an open fix
stand in ``signoff/pending`` where a check fails under them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A queue holds three flits and is granted every cycle. With only the head in flops, the next head comes
       from the link RAM after the following edge, so the queue sends every other cycle (0.5 flit a cycle
       against 0.83).
     - critical
     - The queue table holds the first two flits of every queue. The bank read comes from flops and the link
       read fetches the third flit, whose data return within one cycle.
     - ``test=one_queue`` (one queue a port at full load, ``sustained_permille`` at least 833); back-to-back
       grants to one queue in ``model/pipeline.m``
   * - R2
     - A grant that arrives before its flit finds the queue empty and is dropped, so the flit waits for
       another grant. Queue status is several cycles old, so a scheduler grants queues that have just emptied.
     - critical
     - Grants are counted for each queue and wait for the queue's next flit. Cut-through is then at edge 6 in
       the top's egress register.
     - ``test=grant_first`` (grant before flit, and a scheduler that grants on the first visible status);
       ``cut_through_cycles`` of ``test=workload``
   * - R3
     - A port fills its banks with four VLs interleaved, so one queue sits in one bank, then only that queue is
       granted. Every returned credit brings a flit whose only free slot is in the bank being read, and an
       elastic buffer in front of the writes overflows within about six cycles.
     - critical
     - The allocator spreads each queue over banks (most free slots first, never the tail's bank while another
       has room). When the only bank with room is being read, the enqueue takes it and the dequeue waits.
       Enqueues never wait, and the elastic buffer is removed.
     - ``test=fill_drain`` (no drop, ``CNT_NO_CREDIT`` zero); the same fill and drain in
       ``model/pipeline.m`` with three banks of four slots
   * - R4
     - Pools of 448 and 64 pass every planned check. Port 0's stalled queue fills banks 0 to 3 and its moving
       traffic borrows banks 4 to 7, so the two ports share link RAMs and each falls to 0.75 flit a cycle.
     - critical
     - Each port owns whole bank pairs, each with its own link RAM, by a mask register. Its pool is at most 128
       slots a pair, and overlapping masks are refused.
     - ``test=pool_split`` (384 and 128 with one stalled queue at 833 per mille, and the refused 448/64 split)
   * - R5
     - A queue holds one flit A. Flit B plans to link at A while the dequeue takes A and marks the queue empty,
       so B is never shown and its slot and credits never return.
     - major
     - Enqueue and dequeue of one queue commit at one edge. The new flit becomes the head when the last one
       leaves, and a link write forwards to a link read of the same slot.
     - ``test=collide`` (enqueue and grant offsets from -2 to +2 cycles, credits back to ``L`` and ``P`` when
       traffic stops); the same offsets in ``model/pipeline.m``
   * - R6
     - Port 1 holds 448 flits with grants withheld, the AXI4-Lite reset returns the registers to their
       defaults, and port 0 is enabled in the first AXI cycle. The check passes on default limits while only 64
       slots are free, and credited flits are dropped.
     - major
     - Limits and masks are written only while the port is disabled and empty. An enable is refused while its
       mask names a pair in which the other port is enabled or holds a flit.
     - ``test=axil_reset`` (AXI4-Lite reset alone in mid-traffic, then an enable in the first AXI cycle, with
       no flit dropped); enable rules in ``model/credit.m``
   * - R7
     - After a core reset the partner sends one more flit on an old credit as ``ing_ready`` rises. After a
       re-enable the last credit can still be in its return path. A flit with a corrupted VL is linked into the
       wrong queue and its credit returns to the wrong VL.
     - major
     - At the end of a restart, ``ing_ready`` rises only when the port holds no flit and has returned every
       credit. A flit counts only if ``ing_ready`` was high in the cycle before. A flit with bad sideband
       parity is dropped and marked by one low cycle of ``ing_ready``, after which the partner gives back that
       flit's credits and keeps its other counts.
     - ``test=credit_restart`` (core reset, disable and enable, corrupted VL); the same three cases in
       ``model/credit.m``
   * - R8
     - The divider flop, reset by ``rst_n``, holds its enable during a core reset, so ``axil_clk`` stops, or
       runs at 937.5 MHz through paths timed for 468.75 MHz. At power-on no edge samples ``axil_rst_n`` and the
       registers stay unknown.
     - major
     - The divider runs through either reset alone, never gives a period shorter than two core cycles, and
       takes its phase while both resets are low. The AXI4-Lite domain stays in reset until an ``axil_clk``
       edge has seen its reset.
     - ``test=core_reset`` (``rst_n`` alone during an AXI write, then an access at the first ``axil_phase``
       after release); the four-state reset simulation
   * - R9
     - Each partition has 2,680 SRAM inputs with 50 ps of hold at every corner. A flop at FF gives about 40 ps,
       so each input is 25 to 37 ps short, and with the HB delay cells barred that is 5,400 to 13,400 hold
       buffers, far over 10% of the cell area.
     - major
     - The SRAM clock pins are clocked about 40 ps ahead of the registers, and the HB delay cells are freed
       for hold repair.
     - the partition's clock tree and hold repair at FF, with the hold-cell count and area share, and a
       min-delay report to the SRAM pins with 10 ps of uncertainty
   * - R10
     - With 13,385 um\ :sup:`2` of macros and 3,900 to 5,000 um\ :sup:`2` of cells, 54% gives a 179 to
       184 um square, but a column of four banks is 187.2 um tall.
     - major
     - Three columns of banks: banks 0 to 2 and 4 to 6 on the side edges, banks 3 and 7 back to back in the
       middle.
     - floorplan and global placement of ``ibuf_pair`` with ``checks/floorplan_check.tcl`` (utilization,
       macro legality and orientation)
   * - R11
     - The top has 9,607 switching ports that each need a buffer, 4,368 retiming flops and about 900 register
       flops: about 19,000 cells against 12,000.
     - major
     - The size table is recounted by level after trial synthesis, and the planned size is corrected, never
       padded or cut.
     - synthesis and port buffering of each level, with the counts in ``runs/``
   * - R12
     - With every partition clock pin on the south edge, the pins of the two rows are about 196 um apart, about
       55 ps at SS.
     - minor
     - The partition clock pin is at mid-height of the west edge, so both rows are reached by equal branches
       from the middle channel.
     - the top's clock tree and flat skew across partition and top registers at SS and FF
   * - R13
     - Queues A and B of one port share a VL and are empty. The scheduler sends B 12 grants, which is legal,
       and ``gnt_ready`` falls for the whole port. The partner then spends the VL's credits on flits for A,
       which can no longer be granted, so nothing leaves, no credit returns and the port hangs until reset.
     - critical
     - ``gnt_ready`` no longer falls for pending grants. A queue holds at most 15, and a grant that finds its
       queue full is dropped and counted in ``CNT_GRANT_DROP``, so only that grant is lost and the other
       queues stay grantable.
     - ``test=grant_first`` (grants beyond 15 to an empty queue while flits of another queue on the same VL
       are granted and leave, with ``gnt_ready`` high and the drops counted)
   * - R14
     - Port 0 on banks 0 to 3 with ``P`` = 256 and ``L`` = 85 is filled with 64 flits a VL. Each freed slot is
       refilled with a group 1 flit when it is in bank 0 and a group 0 flit otherwise. Banks 1 to 3 end with
       192 stalled group 0 flits, and every write and read of the live traffic goes to bank 0, at most 0.5 flit
       a cycle each way against 0.83.
     - critical
     - ``P`` is at most 128 a pair less 64, and an enable above that is refused, so the flits that a port holds
       never fill all but one of its banks and an enqueue never needs the bank being read. The defaults are
       ``P`` = 192 and ``L`` = 48. The allocator avoids the dequeue's bank before the tail's.
     - ``test=pool_split`` (``P`` = 256 on two pairs refused, and the fill and refill at ``P`` = 192 with the
       live traffic at its rate)
   * - R15
     - A flit with bad sideband parity drops ``ing_ready`` of an empty port for a cycle. The partner saw it
       high in the cycle before and sends flit F in the low cycle, which is accepted. If the port is found
       empty before F is counted, ``ing_ready`` rises, the partner reloads every credit though F holds a slot,
       and F's credit later gives it ``P`` + 1, so a flit sent on valid credits is dropped at the next full
       pool.
     - major
     - The low cycle of a bad flit is a mark, after which the partner reloads nothing, so F's credit returns
       to counts that still include it. A restart keeps ``ing_ready`` low until every flit that can still be
       accepted has passed admission and is counted as held, at least four cycles after its fall.
     - ``test=errors`` (bad sideband parity on an empty port followed by a good flit in the first low cycle,
       with the least low time and no drop at the next full pool)
   * - R16
     - Port 0 on pairs 0 and 1 is disabled while a flit enters its input stage, and port 1 is enabled on
       pair 0 by the next write. If that enable is decided from status older than the flit's admission,
       port 1 can write bank 0 in a cycle when port 0 reads it, and a flit is corrupted.
     - critical
     - None was needed: the enable check already counted the other port's flits in its input stage, and the
       next write is decided at least 12 core cycles after the disable, longer than the status round trip, so
       the directed test passed on the design as it stood. ``STATUS.STOPPED`` then made the acknowledgement
       explicit, held off for three ``axil_clk`` cycles after each ``CTRL`` write. The register bus later
       replaced the acknowledgement and the hold with exact decisions in the partition (R19).
     - ``test=registers`` (disable, then an enable of the other port and limit writes before and after
       ``STOPPED``)
   * - R17
     - A read address held through an AXI4-Lite reset alone, and an access in the first cycle the subordinate
       can take one after it. If a partition left its register reset before its relay was clean, a stale
       request toggle would start an access that nobody issued, and an access that reached a partition still
       in reset would be lost with its response.
     - none
     - Checked: no access is taken while ``axil_rst_n`` is low nor at the first two ``axil_clk`` edges after.
       The relays' toggles are reset with the top's AXI4-Lite logic, and the partitions' register reset is
       the relay's copy of ``axil_live``, so it ends after the relays are clean and three core cycles before
       the first access can reach a partition. An access in flight when the reset starts gets no response,
       and the partition's toggle record is reset with the relay's toggle, so no access follows it.
     - ``test=core_reset`` (read submitted during an AXI4-Lite reset alone and served after it);
       ``test=axil_reset`` (enable submitted during the reset, taken at the first chance after it and refused
       while the other port still holds flits in those pairs). An access in flight at the reset is in no
       bench run, because the bench treats a reset during a transfer as its own error.
   * - R18
     - Back-to-back writes to the two ports of one pair: a disable of port 0 and an enable of port 1 on its
       pairs, and a limit write followed by an enable. If the second write were decided before the first had
       updated the registers, it would be judged by the old values.
     - none
     - Checked: the subordinate takes the second write only after the first write's response, so the
       partition decides it at least twelve core cycles after the first and sees the first's register update.
     - ``test=registers`` (a limit write and an enable in a row, and the back-to-back disable and enable of
       its last part)
   * - R19
     - Port 0 is disabled while one of its flits enters the input stage, and port 1 is enabled on port 0's
       pairs by the next write, the case of R16.
     - none
     - Checked: the partition decides the enable from port 0's state in the cycle of the decision. The flit
       keeps port 0 able to receive until it is admitted and holding a flit after that, so the enable is
       refused until the flit has left, and taken once port 0 is stopped, with no hold.
     - ``test=registers`` (flits offered 4 to 6 cycles after the disable's handshake are accepted and the
       enable refused; from 7 cycles on the flit is dropped and the enable taken, where the earlier design
       refused it up to 10 cycles)
   * - R20
     - A read of a counter while it counts, and a clear while it counts. A read that sampled a copy older than
       the clear would show counts from before it.
     - none
     - Checked: a read takes the counter in the partition in the cycle before edge 5 of the access, and a
       clear is decided at edge 5 of its own. An event in the cycle of the clear's decision is lost and every
       later one counted, within the four cycles that ``doc/interface.rst`` allows.
     - no bench run yet: the bench reads and clears counters only on quiet ports (``test=errors``)
   * - R21
     - A core reset alone in the middle of a register write. If the register bus logic in the partition were
       reset by ``rst_n``, the write would be lost and the top would wait for its answer forever.
     - none
     - Checked: the bus logic, the registers and ``sts_done`` in the partition are reset only by the copy of
       the AXI4-Lite reset, so the write completes and keeps its value. It is decided from the reset state,
       in which no port holds a flit or can receive, which is the buffer's true state.
     - ``test=core_reset`` (``rst_n`` falls after the handshake of a ``POOL`` write, which answers ``OKAY``
       and keeps its value; ``STATUS`` and the counters read during the core reset)
   * - R22
     - A BUFx4f-class repeater on a 110 um segment (about 1.65 kohm and 30 fF) gives about 240 ps, and a
       BUFx12f 120 to 128 ps, over B0's 120 ps. B0 keeps pins and band and can only resize, and 624
       feedthroughs and 620 crossing outputs a partition exceed the 3% of cells that B0 may move.
     - critical
     - Every segment driver (feedthroughs, the partition outputs that start a crossing, the top's strip
       drivers) is a BUFx16f, and the A0 constraints hold these nets to 120 ps.
     - trial segment ``segment-trial-1`` (``runs/feedthrough.rst``); sign-off's electrical check of the top
       against the constraints' 120 ps (``top-signoff-3p``: no crossing over 160 ps, 1,717 pins over 120 ps,
       see R24)
   * - R23
     - Pair 4's ingress bit 0 leaves pair 0's band at x0 while pair 0's egress bit 0 leaves its north edge at
       x0 for pair 4's band: two nets on one M7 track in the channel, for 554 bits a column.
     - critical
     - Ingress, egress, credit and grant pins stand on four disjoint sets of M7 tracks, and each
       feedthrough's input pin is on its source's track and its output pin on its sink's.
     - ``make floorplan_check`` (fails on ``tests/cases/floorplan_track_clash.tcl``); the top's trial global
       route and detailed route (``runs/feedthrough.rst``)
   * - R24
     - The band's own wire from a feedthrough's input pin (egress track) to its output pin (ingress track) is
       not counted. Ingress pins fill the channels, so most egress tracks lie in the central column and the
       wire is 17 to 32 um for about 408 feedthroughs a partition, which puts a segment at 119 to 135 ps
       against 120 ps.
     - critical
     - Open. The band wire adds to the segments behind a feedthrough (95.9 ps at a feedthrough's output pin
       in its view, 166.9 ps at the far pin), but the segments from the top's strip drivers, with no band
       wire, also read up to 116.6 ps on 98 um of M7 from 28.5 ps at the driver (``release-1``,
       ``doc/spec.rst``, Drivers). A second buffer at the output pin would take the worst segments under
       160 ps but not all under 120 ps. Shorter segments (a second band) or spread crossing tracks are
       needed, and both move the partition's pins.
     - sign-off's electrical check of the top (``signoff/pending``, ``runs/release.rst``)
   * - R25
     - The band's offset wires need at least 204 horizontal routes across each channel edge, about 7 um of
       band at full use, in the rows where the bank data cross between the channels and the clock pin
       enters.
     - major
     - The partition's routing with the band placed: global route and detailed route without violation
       (``runs/feedthrough.rst``). A band height is not yet set in the specification.
     - the partition's global and detailed route, and sign-off's routing check of the partition
   * - R26
     - The egress budget of 255 ps counts 75 ps of skew between the levels, which no limit states. At the
       100 ps that the hierarchy allows, a crossing with a long offset misses by a few ps.
     - minor
     - The balance stage of the top holds the partitions within 16 ps of the top's mean arrival, and flat
       skew is 52.2 ps at SS (``runs/top_clock.rst``).
     - ``make own-skew``; sign-off's setup check of the top
   * - R27
     - The 280 unused feedthroughs of the south row need tie cells and M7 routes that are neither placed nor
       counted, and about 1,120 stuck-at faults that no test reaches.
     - minor
     - Each spare band input has a tie cell of its own in the south strip under its pin. The faults are
       left untested, because one partition design serves both rows.
     - sign-off's parasitics check of the top (no open net)
   * - R28
     - The outline figures were left at the old partition: 154 um2 of output buffer growth (not 145), and
       the die, channels and clock pin not restated.
     - minor
     - The specification gives the built outline (partition 197.37 um, die 839.592 x 432.810 um, 9.990 um
       channels between columns).
     - ``make own-channels``; the locked die-area goals of both levels
   * - R29
     - The feedthrough ports pass control signals straight through, so a partition-level four-state run or
       bench with undriven feed inputs shows unknown outputs, and a bit-map error between the rows passes
       equivalence because the RTL holds the same map.
     - minor
     - The partition is tested where it stands in the top, where every feed input is driven. A walk of a one
       and then a zero across each of the 4,712 crossing bits, against a map taken from the port and band
       tables of the specification, checks that each bit reaches exactly its feedthrough's pins and its
       destination pin, and no other pin (``checks/README.rst``, "Crossing walk").
     - bench at the top (``make bench``); ``make crossing-walk`` on the RTL, in ``make check``, and
       ``make own-crossing-walk`` on the routed netlists of both levels, both passed at commit ``cb9e79b``
       with 9,428 steps of 19,408 pins and no wrong pin; ``make crossing-walk-case`` and
       ``make own-crossing-walk-case`` fail on a swap of two crossing bits, as they must
