# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` of run `release-10` (`runs/release.rst`, commit `46a287d`),
drawn by `flow/picture.tcl` from its final DEF and scaled as `make pictures` does: eight 64x256 banks in three
columns, the four link RAMs near the north edge, and the two datapath channels. `doc/images/sorgue_ibuf.png`
is the routed top of the same run, drawn the same way.

**RTL freeze** was declared at commit `6d2eeb8`. Later RTL changes each have a reason from a review or a report:
the grant limit of 15 a queue and the pool limit of 128 a pair less 64 (review rows R13 and R14 of
`doc/design_review.rst`, from failing bench runs), the register bus that moved the per-port registers into the
partitions (the top's first route left 608,556 router violations, mostly on the configuration and status
buses, rows R17 to R21), its narrowing to 54 wires (sign-off's structure check), and the feedthrough ports
`feed_north_in`, `feed_north_out` (612 bits) and `feed_south_in`, `feed_south_out` (12 bits) of `ibuf_pair`.
These repeat every partition crossing once inside the partition it crosses, because the slew report of the
top's first whole sign-off run (`top-signoff-1`) found 4,029 pins over the 160 ps limit on the unrepeated
212 um M7 crossings, worst 472.8 ps (`doc/spec.rst`, Feedthrough band). Two later changes each come with
a test (`runs/recovery.rst`). A flit with bad sideband parity marks `ing_ready` low for one cycle and the
port's other VLs keep moving, because stopping the port until it drained would stall all four VLs for one
bad flit. The core copy of `axil_rst_n` loads only at `axil_clk` edges, so that the two-cycle exception on
its path holds in every case.

**State: the design is not signed off.** Both partition revisions sign off. The top does not, in either
revision: its setup, hold, LVS and routing pass, as do the A0 flat check and every A0 own check, but its
DRC check finds one via spacing marker, the crossings' slew and the IR check's `tool:` rows stay open, and the
B0 flat check misses hold on egress output ports.
Every figure below comes from run `release-10`, `make signoff` from a clean checkout of commit `46a287d`
(`runs/release.rst`), unless a row names another run. The B0 top's sign-off run read the pending rows of
commit `1b7fe9c`, which only drops the two setup rows under which the A0 top's run had found nothing. Later
commits change records and documents only.

| configuration | run, commit | verdict |
|---|---|---|
| `ibuf_pair` (A0), recording run | `release-10`, `46a287d` | SIGNOFF PASS, 28 checks |
| `ibuf_pair_b0` (B0), recording run | `release-10`, `46a287d` | SIGNOFF PASS, 29 checks |
| `sorgue_ibuf` (A0), recording run | `release-10`, `46a287d` | SIGNOFF FAIL: 25 checks pass, LVS, routing, clocks, levels and goals among them; failed: DRC (one V5 spacing marker) and slack, on the stale pending row alone (setup +20.7 ps, hold +1.9 ps); open: electrical and IR on their `signoff/pending` rows |
| `sorgue_ibuf` (A0), slack alone (`--only parasitics,slack`) | `release-10` layout, `1b7fe9c` | SIGNOFF PARTIAL, both checks pass |
| `sorgue_ibuf_b0` (B0), recording run | `release-10`, pending rows of `1b7fe9c` | SIGNOFF FAIL: 27 checks pass, frozen, slack, LVS and routing among them; failed: DRC (the same V5 marker); open: electrical and IR |
| release runs (`--release`) of either level | not made on this layout | the last, in `release-3`, passed the partition and failed the top |

All ten own checks passed, and four of the five B0 checks: the B0 flat check failed hold at FF. The proof of
the reset copy passed.
`make signoff` took 2 hours 31 minutes on 15 cores, with the B0 top's run after the A0 top's, since two top runs side
by side ran out of the 47 GB of memory in `release-6`. Releases 1.0 and 1.1 were recorded at commits
`4d75beb` (`release-3`) and `4842c0b` (`release-4`), neither signed off.

## Targets and results

| target | specification | A0 | B0 | run, commit |
|---|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | 833 | `release-10` bench |
| cut-through, grant held | at most 9 cycles | 7 | 7 | `release-10` bench |
| credit return | at most 4 cycles | 0 | 0 | `release-10` bench |
| VLs 1 to 3 after a bad sideband flit, VL 0 stopped | keep moving | 499 of 500 flits per 1,000 cycles a port | | bench run `sb_recovery`, `runs/recovery.rst` |
| partition setup at SS, extracted | 0 or better | +14.4 ps | +14.4 ps | `release-10` |
| partition hold at FF, extracted | 0 or better, 10 ps of uncertainty in B0 | +9.2 ps | +4.2 ps | `release-10` |
| partition max transition | 160 ps (B0 120 ps), 120 ps on crossing nets | met | met, worst 107.1 ps at the ECO's count | `release-10` |
| partition IR drop | 1.2% | 0.65% | the same | `release-10` |
| partition clock skew, port skew | within the 100 ps through the hierarchy | 22.6 ps, 14.6 ps | the same | `release-10` |
| partition die | 37,400 to 39,300 um2 | 39,275 um2 (198.18 um square) | the same | `release-10` |
| partition utilization | 54% | 54.78% of the 193.86 um core at placement | | own check, `release-10` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.1%, 26 of 30 (86.7%), 20 of 20 control | the same | `release-10` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 100%, 100% | 100%, 100% | `release-10` |
| B0 cells moved in the partition | at most 3% | | 15 of 49,392 (0.03%): 11 added, 4 resized; at the top, which has no such limit, 1,486 of 27,580 (5.39%): 1,474 added, 12 resized | B0 check, `release-10` |
| B0 logic equal to A0, no flop added | proved at both levels | | passes | B0 check, `release-10` |
| top setup at SS, extracted | 0 or better | +20.7 ps (`gnt_queue[20]` into `u_pair2`) | +20.7 ps | `release-10` |
| top hold, extracted | 0 or better, 10 ps of uncertainty in B0 | +1.9 ps | +4.3 ps | `release-10` |
| top max transition | 160 ps (B0 120 ps), 120 ps on crossing nets and the block's ports | 1,364 crossing pins over 120 ps (worst 143.1 ps, none over 160 ps); no other pin over its limit | 1,845 pins, 4 of them off the crossings (up to 123.9 ps); worst crossing pin 143.1 ps | `release-10` |
| top IR drop | 1.8% of 0.63 V | sign-off: 2.36% VDD, 1.84% VSS, each at a partition's middle node (`tool:` rows); own check: 0.90% and 0.87% at the top's cells, 0.33% at the partition pins | sign-off: the same | `release-10` |
| skew through the hierarchy | at most 100 ps | 56.6 ps at SS, 51.1 ps at FF over 64,423 registers | the same | own check, `release-10` |
| flat timing, both levels | 0 or better | setup +20.8 ps at SS, hold +1.7 ps at FF | setup +20.8 ps; hold -8.0 ps at FF on 1,996 egress output ports (missed) | own check, `release-10` |
| top hold cells | at most 10% of cell area | 3.48% at the top, 2.24% in the partition | 5.95% at the top, 2.24% in the partition | own check, `release-10` |
| SLVT share | at most 28% of cells | 0% at both levels | | own check, `release-10` |
| channels between partitions | at most 12 um | 9.180 um between columns, 11.484 um between the rows | | own check, `release-10` |
| top DRC, routing, LVS | no violation | DRC: one V5.S.1-2-3 marker on 748 of 3,740 windows (missed); no router violation, open or short; LVS passes | DRC: the same marker (missed); routing and LVS pass | `release-10` |
| top die | at most 368,500 um2 | 364,869 um2 (840.402 x 434.160 um) | | `release-10` |
| power on the workload | | 113.3 mW a partition (estimate), 928.0 mW for the block | | `release-10` |

Figures that rest on the SRAM models, whose Liberty is typical only, are estimates.

### Cells

Placed standard cells of run `release-10` (`make cell-counts`), taps and fill aside, against the
requirements' estimates. The design keeps its eight banks, so the specification's planned size is corrected
to these counts (`doc/spec.rst`, Sizes). The limits file's size check counts the partition's 33,741
synthesized cells against its 50,000.

| kind | `ibuf_pair` | `sorgue_ibuf` | die |
|---|---|---|---|
| synthesized logic | 32,454 | 10,946 | 270,578 |
| port, strip and crossing buffers | 1,201 | 9,690 | 19,298 |
| feedthrough buffers | 624 | 0 | 4,992 |
| timing and slew repair | 11,850 | 4,374 | 99,174 |
| clock tree | 481 | 478 | 4,326 |
| hold repair | 2,778 | 2,052 | 24,276 |
| scan output gates and buffers | 4 | 40 | 72 |
| placed in all | 49,392 | 27,580 | 422,716 |
| estimate | 25,000 | 12,000 | 212,000 |

## Using the repository

You need the installed sign-off command `signoff`, Verilator, OpenROAD, KLayout, ImageMagick, SymbiYosys with
Yices, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and the steps they run. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make check` | what continuous integration runs (`.ci/run` calls it), about 15 minutes |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models (Debian package `rumur`) and the reference model's self-test |
| `make place` | the partition from synthesis through global placement |
| `make gds` | the partition to GDS |
| `make -f flow/top.mk final` | the top to GDS |
| `make early` | sign-off constraint checks of both levels before routing |
| `make own-checks` | the project's own sign-off scripts (`checks/README.rst`) |
| `make proofs` | the formal proof behind the reset copy's two-cycle path |
| `make assertions-case` | each RTL assertion run on a copy of the RTL with a fault that must make it fail |
| `make crossing-walk` | a one and a zero walked across every partition crossing of the RTL |
| `make cell-counts` | placed cells of each level by kind |
| `make signoff` | every level and both revisions to GDS, the four sign-off runs with `--record`, the own checks, the proofs and the B0 checks |
| `make release` | the release runs of both A0 levels, on the build that `make signoff` left |
| `make handoff` | the hand-off views of both revisions and levels (`doc/integration.rst`) |

The test command is `make check`. `.ci/run` passed at commit `46a287d` in a clean clone with an empty HOME,
in 878 s on this machine beside `make signoff`; later commits change records, documents and pending rows only. `make signoff` builds both levels to GDS in about 25 minutes on 15 cores, and its
sign-off runs take most of the rest, 2 hours 31 minutes in all in `release-10`: each top run takes about an
hour on 12 cores, most of it in DRC, and the B0 top's run follows the A0 top's, since two top runs side by
side ran out of memory in `release-6` (one process held 23 GB).

## Open items

Each miss of a sign-off run or an own check stands in `signoff/pending` with its figure and cause.

- Top DRC: one V5.S.1-2-3 marker at (140.98, 210.16) in `release-10`, on `u_pair0`'s north pin
  `egr_flit[417]`, in A0 and B0 alike. The partition's router reaches that M5 pin from M6 through a V5 cut 0.15 um
  inside the partition's edge, and the top drops its own V5 onto the same pin 64 nm away, 32 nm apart against
  the rule's 33 nm. No other net of the routed partition has a V5 cut within 0.3 um of its north edge, but the
  pin stands in all eight partitions, and the deck ran on 748 of 3,740 windows. Keeping the partition's V5
  and M6 off the ends of its edge pins needs a new layout of both levels, which was not made.
- Top slew, A0 and B0. The crossings are held to 120 ps, B0's limit, because B0 cannot move their pins, and
  1,364 crossing pins miss it at SS in A0 (worst 143.1 ps, none over A0's 160 ps); every A0 pin over its
  limit is a crossing pin. B0 reads 1,845 pins, 4 of them off the crossings: two repair buffers' inputs at
  121.5 and 121.4 ps and two egress register inputs at the end of a crossing, up to 123.9 ps. The M7 segment
  itself sets the slew: a strip driver's BUFx16f with 28.5 ps at its output reaches a band 98 um away at
  116.6 ps (`doc/spec.rst`, Drivers, and review row R24). Meeting 120 ps needs shorter segments, with a second
  band in each partition, or the crossing tracks spread, and both move the partition's pins. Three attempts
  stand behind this: wide M7 wires (57,807 router violations), the band of BUFx16f feedthroughs, and the edge
  pins moved under the top's M6 tracks (`runs/feedthrough.rst`). The ingress and grant port buffers held at
  the pins since `release-10` took the pins over 160 ps away (`runs/crossing_inputs.rst`).
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle, so
  it reads 2.36% (VDD, `u_pair1`) and 1.84% (VSS, `u_pair0`) there in `release-10`, in A0 and B0 alike (the
  `tool:` rows of `signoff/pending`; tried again in this run, as before). `make own-ir` stands in: with each
  partition's current spread over its supply pins in the same grid, at the SS corner's 0.63 V, it reads 0.90%
  and 0.87% at the top's cells and 0.33% at the partition pins (`checks/README.rst`). Its power is the
  workload's at the typical corner held at 0.63 V, which overstates the current.
- The B0 top ECO moved 1,486 of 27,580 (5.39%) of the top's cells, most of them hold cells for B0's 10 ps of
  uncertainty on the crossings that reach the partitions straight from the top's ports, which the top now pads.
  The requirements limit the moved cells of each partition, where B0 moved 0.03%.
- B0 flat hold: -8.0 ps at FF on 1,996 egress output ports (`egr_flit[1320]` the worst), from the top's
  egress registers straight to the ports, counted from the top's own registers' mean arrival with B0's 10 ps
  of uncertainty. The B0 top's sign-off reads hold +4.3 ps on the same layout, output holds included, and the
  A0 flat check passes at +1.7 ps. The difference between the flat check's port reference and sign-off's on
  these paths was not traced in this run.
- No release run (`--release`) was made on this layout. The last, in `release-3`, passed the partition and
  ended SIGNOFF FAIL at the top, where an open item fails under the release bars.
- Flat timing counts the port budgets from the top's own registers, as the top's sign-off does. Counted from
  all registers of both levels, whose mean clock arrival is about 11 ps earlier at SS, the input ports would
  meet hold by less (`runs/flat_hold.rst`); the integration guide states the top's reference.
- Four partition mutants survive, each explained in `runs/pair_signoff_6.rst` (two equivalent at the ports,
  two invisible to a zero-delay simulation); the top's draw caught all of its mutants.
- The limits files give the partition a size of 50,000 cells and the top 24,000, where the requirements
  estimate 25,000 and 12,000. Sign-off's size check passes against either, and the placed counts above stand
  against the requirements' estimates. The item stands in `signoff/pending`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/integration.rst`: what the chip around the block must provide
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification_models.rst`: the Murphi and reference models
- `eco/README.rst`: the B0 ECO and its checks
- `runs/runs.rst`: the run table and records
- `tools/README.rst`: the tools and which one runs each step
