# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` of run `release-7` (`runs/release.rst`, commit `c24cb91`),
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

**State: the design is not signed off.** Both partition revisions sign off; the top does not, in either
revision. Every figure below comes from run `release-7`, `make signoff` from a clean checkout of commit
`c24cb91` (`runs/release.rst`), unless a row names another run. Its B0 steps (the B0 ECOs of both levels and
their sign-off runs) ran on commit `0493d4d`, whose change from `c24cb91` is the B0 ECO's own slew repair, in
the same build. The commits after `0493d4d` change records and documents only, with one trial of the
grants' budgets (`3bb6ec8`, run `release-8`) that was stopped and reverted (`b87dc21`).

| configuration | run, commit | verdict |
|---|---|---|
| `ibuf_pair` (A0), recording run | `release-7`, `c24cb91` | SIGNOFF PASS, 28 checks |
| `ibuf_pair_b0` (B0), recording run | `release-7`, `0493d4d` | SIGNOFF PASS, 29 checks |
| `sorgue_ibuf` (A0), recording run | `release-7`, `c24cb91` | SIGNOFF FAIL: 26 checks pass, DRC, LVS, routing, levels and goals among them; failed: slack (setup -5.0 ps at SS on one of 14,451 endpoints); open: electrical and IR on their `signoff/pending` rows |
| `sorgue_ibuf_b0` (B0), recording run | `release-7`, `0493d4d` | SIGNOFF FAIL: 27 checks pass, frozen, DRC and LVS among them; failed: slack (setup -8.4 ps on the same endpoint); open: electrical and IR |
| release runs (`--release`) of either level | not made on this layout | the last, in `release-3`, passed the partition and failed the top |

Nine of the ten own checks passed, and four of the five B0 checks; flat timing failed setup at SS in both
revisions, on the grant endpoint that sign-off names (below), and passed hold. The proof of the reset copy
passed. `make signoff` took 2 hours 44 minutes on 15 cores, with the B0 top's run after the A0 top's, since
two top runs side by side ran out of the 47 GB of memory in `release-6`. Releases 1.0 and 1.1 were recorded at
commits `4d75beb` (`release-3`) and `4842c0b` (`release-4`), neither signed off.

## Targets and results

| target | specification | A0 | B0 | run, commit |
|---|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | 833 | `release-7` bench |
| cut-through, grant held | at most 9 cycles | 7 | 7 | `release-7` bench |
| credit return | at most 4 cycles | 0 | 0 | `release-7` bench |
| VLs 1 to 3 after a bad sideband flit, VL 0 stopped | keep moving | 499 of 500 flits per 1,000 cycles a port | | bench run `sb_recovery`, `runs/recovery.rst` |
| partition setup at SS, extracted | 0 or better | +13.3 ps | +13.3 ps | `release-7` |
| partition hold at FF, extracted | 0 or better, 10 ps of uncertainty in B0 | +0.5 ps (`ing_flit[519]`) | +6.9 ps | `release-7` |
| partition max transition | 160 ps (B0 120 ps), 120 ps on crossing nets | met | met, worst 107.0 ps at the ECO's count | `release-7` |
| partition IR drop | 1.2% | 0.63% VDD, 0.65% VSS | the same | `release-7` |
| partition clock skew, port skew | within the 100 ps through the hierarchy | 25.1 ps, 16.3 ps | the same | `release-7` |
| partition die | 37,400 to 39,300 um2 | 39,275 um2 (198.18 um square) | the same | `release-7` |
| partition utilization | 54% | 54.68% of the 193.86 um core at placement | | own check, `release-7` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.1%, 26 of 30 (86.7%), 20 of 20 control | the same | `release-7` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 100%, 100% | 100%, 100% | `release-7` |
| B0 cells moved in the partition | at most 3% | | 18 of 50,333 (0.04%): 16 added, 2 resized; at the top 563 of 25,585 (2.20%) | B0 check, `release-7` |
| B0 logic equal to A0, no flop added | proved at both levels | | passes | B0 check, `release-7` |
| top setup at SS, extracted | 0 or better | -5.0 ps on one endpoint (missed), next +11.3 ps | -8.4 ps on the same endpoint (missed) | `release-7` |
| top hold, extracted | 0 or better, 10 ps of uncertainty in B0 | +2.5 ps | +3.5 ps | `release-7` |
| top max transition | 160 ps (B0 120 ps), 120 ps on crossing nets and the block's ports | 2,071 crossing pins over 120 ps (worst 173.7 ps, 3 over 160 ps); no other pin over its limit | 2,585 pins, 2 of them off the crossings (scan output buffers, up to 132.7 ps) | `release-7` |
| top IR drop | 1.8% of 0.63 V | sign-off: 2.36% VDD, 1.84% VSS, each at a partition's middle node (`tool:` rows); own check: 0.82% and 0.77% at the top's cells, 0.33% at the partition pins | sign-off: the same | `release-7` |
| skew through the hierarchy | at most 100 ps | 51.9 ps at SS, 40.5 ps at FF over 64,423 registers | the same | own check, `release-7` |
| flat timing, both levels | 0 or better | setup -8.7 ps at SS on the grant endpoint (missed); hold +1.1 ps at FF | setup -7.6 ps (missed); hold +1.4 ps | own check, `release-7` |
| top hold cells | at most 10% of cell area | 1.45% at the top, 2.48% in the partition | 2.45% at the top, 2.49% in the partition | own check, `release-7` |
| SLVT share | at most 28% of cells | 0% at both levels | | own check, `release-7` |
| channels between partitions | at most 12 um | 9.180 um between columns, 11.484 um between the rows | | own check, `release-7` |
| top DRC, routing, LVS | no violation | none: DRC on 740 of 3,696 windows, no router violation, open or short | the same | `release-7` |
| top die | at most 368,500 um2 | 364,869 um2 (840.402 x 434.160 um) | | `release-7` |
| power on the workload | | 113.1 mW a partition (estimate), 926.8 mW for the block | | `release-7` |

Figures that rest on the SRAM models, whose Liberty is typical only, are estimates.

### Cells

Placed standard cells of run `release-7` (`make cell-counts`), taps and fill aside, against the requirements'
estimates. The design keeps its eight banks, so the specification's planned size is corrected to these counts
(`doc/spec.rst`, Sizes). The partition's 50,333 placed cells exceed the 50,000 of its limits file, whose size
check counts the 33,741 synthesized cells.

| kind | `ibuf_pair` | `sorgue_ibuf` | die |
|---|---|---|---|
| synthesized logic | 32,312 | 10,453 | 268,949 |
| port, strip and crossing buffers | 1,187 | 9,685 | 19,181 |
| feedthrough buffers | 624 | 0 | 4,992 |
| timing and slew repair | 12,916 | 4,256 | 107,584 |
| clock tree | 430 | 422 | 3,862 |
| hold repair | 2,860 | 729 | 23,609 |
| scan output gates and buffers | 4 | 40 | 72 |
| placed in all | 50,333 | 25,585 | 428,249 |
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

The test command is `make check`. `.ci/run` passed at commit `9b30e09` in a clean clone with an empty HOME,
in 793 s on this machine with nothing else running; later commits change this README only. `make signoff` builds both levels to GDS in about 25 minutes on 15 cores, and its
sign-off runs take most of the rest, 2 hours 44 minutes in all in `release-7`: each top run takes about an
hour on 12 cores, most of it in DRC, and the B0 top's run follows the A0 top's, since two top runs side by
side ran out of memory in `release-6` (one process held 23 GB).

## Open items

Each miss of a sign-off run or an own check stands in `signoff/pending` with its figure and cause.

- Top setup, A0 and B0: one endpoint, `gnt_queue[19]` into `u_pair1/gnt_queue[9]`, -5.0 ps in A0 and -8.4 ps
  in B0 at SS (-8.7 and -7.6 ps in the flat check); the next A0 endpoint has +11.3 ps. The grant crosses
  `u_pair5`'s feedthrough into the south row. Its top portion takes 143 ps of the crossing's 195 ps of
  shares, and the partition's sign-off reads +18.3 ps on it, but the two levels count their budgets from
  different clock arrivals (the top from its egress registers' arrival, derated late, with no common-path
  credit in sign-off's reports), and inside the partition the path carries 145 ps of hold cells behind its
  port. `release-6` (core 195.75 um) missed here by 25.3 ps; a 32 ps larger grant budget and the smaller
  die brought it to 5.0 ps. Moving the grants' hold padding to the top (`release-8`, stopped) cleared the
  grant paths but left the north row's ingress at -10.4 ps at the flow's count and the B0 partition over
  120 ps on two held port buffers, so it was reverted. Not done: budgets that allow for the top's clock
  derate on every crossing into a partition (`runs/release.rst`, release-7 and release-8).
- Top slew, A0 and B0. The crossings are held to 120 ps, B0's limit, because B0 cannot move their pins, and
  2,071 crossing pins miss it at SS in A0 (`release-7`), 3 of them also A0's 160 ps; every A0 pin over its
  limit is a crossing pin. The M7 segment itself sets the slew: a strip driver's BUFx16f with 28.5 ps at its
  output reaches a band 98 um away at 116.6 ps (`doc/spec.rst`, Drivers, and review row R24). Meeting 120 ps
  needs shorter segments, with a second band in each partition, or the crossing tracks spread, and both move
  the partition's pins. Three attempts stand behind this: wide M7 wires (57,807 router violations), the band
  of BUFx16f feedthroughs, and the edge pins moved under the top's M6 tracks (`runs/feedthrough.rst`). A
  fourth, not signed off, found why the worst pins exceed 160 ps: the partition's view gives them about
  10 fF, the wire to a port buffer far inside. Holding the ingress buffers at the pins took every crossing
  pin under 160 ps at the flow's count, but missed setup on the north row's ingress by 11.7 ps with a BUFx4,
  or cost the top 1,861 hold cells with a BUFx8 (`runs/pair_inputs.rst`, commit `481c4ce`, kept off the
  release line).
- B0 top slew off the crossings: two scan output buffer inputs, `scan_out_buffer9547/A` at 132.7 ps and
  `scan_out_buffer9575/A` at 120.1 ps at SS, on scan output wires that span a partition column, which the B0
  ECO only resizes and judges on the layout tool's own extraction; and 4 egress register inputs at the end of
  a crossing, up to 126.0 ps.
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle, so
  it reads 2.36% (VDD, `u_pair1`) and 1.84% (VSS, `u_pair0`) there in `release-7`, in A0 and B0 alike (the
  `tool:` rows of `signoff/pending`; tried again in this run, as before). `make own-ir` stands in: with each
  partition's current spread over its supply pins in the same grid, at the SS corner's 0.63 V, it reads 0.82%
  and 0.77% at the top's cells and 0.33% at the partition pins (`checks/README.rst`). Its power is the
  workload's at the typical corner held at 0.63 V, which overstates the current.
- The partition's hold at FF is +0.5 ps on an ingress input in A0 (`ing_flit[519]`), with no margin left for
  a later change.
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
