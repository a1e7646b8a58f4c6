# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` of run `release-2` (`runs/release.rst`, commit `87ec494`),
drawn by `flow/picture.tcl` from its final DEF and scaled as `make pictures` does: eight 64x256 banks in three
columns, the four link RAMs near the north edge, and the two datapath channels. The partition of `release-4`
is the same layout. `doc/images/sorgue_ibuf.png` is the routed top of run `release-4` (commit `175a180`),
drawn the same way.

**RTL freeze** was declared at commit `6d2eeb8`. Later RTL changes each have a reason from a review or a report:
the grant limit of 15 a queue and the pool limit of 128 a pair less 64 (review rows R13 and R14 of
`doc/design_review.rst`, from failing bench runs), the register bus that moved the per-port registers into the
partitions (the top's first route left 608,556 router violations, mostly on the configuration and status
buses, rows R17 to R21), its narrowing to 54 wires (sign-off's structure check), and the feedthrough ports
`feed_north_in`, `feed_north_out` (612 bits) and `feed_south_in`, `feed_south_out` (12 bits) of `ibuf_pair`.
These repeat every partition crossing once inside the partition it crosses, because the slew report of the
top's first whole sign-off run (`top-signoff-1`) found 4,029 pins over the 160 ps limit on the unrepeated
212 um M7 crossings, worst 472.8 ps (`doc/spec.rst`, Feedthrough band).

**State: the design is not signed off.** The partition signs off in both revisions; the top does not. Every
figure below comes from run `release-4`, `make signoff` from a clean checkout of commit `175a180`
(`runs/release.rst`), unless a row names another run. Its partition equals that of `release-2` and
`release-3`; its top is new: the top's slew stage aims at B0's 120 ps, judges an output port's net at the
port, and the clock trunk is repeated to its halves and north taps (`runs/top_slew.rst`).

| configuration | run, commit | verdict |
|---|---|---|
| `ibuf_pair` (A0), recording run | `release-4`, `175a180` | SIGNOFF PASS, 28 checks |
| `ibuf_pair` (A0), release run | `release-3`, `c0ff704` (the same partition) | SIGNOFF PASS, 29 checks |
| `ibuf_pair_b0` (B0), recording run | `release-4`, `175a180` | SIGNOFF PASS, 29 checks |
| `sorgue_ibuf` (A0), recording run | `release-4`, `175a180` | SIGNOFF OPEN: 27 checks pass, DRC, routing and LVS among them; electrical and IR open on their `signoff/pending` rows |
| `sorgue_ibuf` (A0), release run | `release-3`, `c0ff704` (the previous top) | SIGNOFF FAIL: 28 checks pass; failed under the release bars: electrical, ir; not run in `release-4` |
| `sorgue_ibuf_b0` (B0), recording run | `release-4`, `175a180` | SIGNOFF OPEN: 28 checks pass, frozen, DRC and LVS among them; electrical and IR open on their `signoff/pending` rows |

Nine of the ten own checks passed, and four of the five B0 checks; flat timing failed hold at FF in both
revisions, on the top's egress output ports (below). The proof of the reset copy passed. `make signoff` took
5 hours 6 minutes on 15 cores, most of it in the two top runs' DRC. Release 1.1 is tagged `v1.1` at the
commit that records this run, with the RTL, constraints and flow of `175a180` (the CI script since checks
`FLOW_HOME`); release 1.0 (`v1.0`) recorded `release-3`. Neither is signed off: both carry the open items
below.

## Targets and results

| target | specification | A0 | B0 | run, commit |
|---|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | 833 | `release-4` bench, `175a180` |
| cut-through, grant held | at most 9 cycles | 7 | 7 | `release-4` bench, `175a180` |
| credit return | at most 4 cycles | 0 | 0 | `release-4` bench, `175a180` |
| partition setup at SS, extracted | 0 or better | +10.5 ps (a feedthrough, 89.5 of its 100 ps) | +10.5 ps | `release-4`, `175a180` |
| partition hold at FF, extracted | 0 or better, 10 ps of uncertainty in B0 | +9.3 ps | +4.3 ps | `release-4`, `175a180` |
| partition max transition | 160 ps (B0 120 ps), 120 ps on crossing nets | met | met | `release-4`, `175a180` |
| partition IR drop | 1.2% | 0.65% | 0.65% | `release-4`, `175a180` |
| partition clock skew | within the 100 ps through the hierarchy | 26.0 ps inside the partition | 26.2 ps | `release-3`, `c0ff704` |
| partition utilization | 54% | 54.7% of the 193.05 um core | | own check, `release-4` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.1%, 26 of 30 (86.7%) | the same | `release-4`, `175a180` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 30 of 30 and 20 of 20 in the draws of `release-3` and `release-4` (29 of 30 in `mut-top-5`), one more proved equivalent | | `release-4`, `175a180` |
| B0 cells moved in the partition | at most 3% | | 45 of 49,400 (0.09%): 33 added, 12 resized, 0 displaced; at the top 414 of 24,954 (1.66%) | B0 check, `release-4` |
| B0 logic equal to A0, no flop added | proved at both levels | | passes | B0 check, `release-4` |
| top setup at SS, extracted | 0 or better | +18.1 ps | +15.0 ps | `release-4`, `175a180` |
| top hold, extracted | 0 or better, 10 ps of uncertainty in B0 | +4.6 ps at TT, +3.2 ps at FF | +8.2 ps at TT, +2.4 ps at FF | `release-4`, `175a180` |
| top max transition | 160 ps (B0 120 ps), 120 ps on crossing nets and the block's ports | 1,871 crossing pins over 120 ps (worst 166.1 ps, 6 over 160 ps); no other pin over its limit | 2,333 pins on the crossings (worst 167.9 ps) and one relay scan enable at 127.4 ps | `release-4`, `175a180` |
| top IR drop | 1.8% | sign-off: 2.25% VDD, 2.11% VSS, each at a partition's middle node (`tool:` rows); own check: 0.66% and 0.61% at the top's cells, 0.31% and 0.27% at the partition pins | sign-off: the same | `release-4`, `175a180` |
| skew through the hierarchy | at most 100 ps | 52.0 ps at SS, 50.8 ps at FF over 64,374 registers | the same | own check, `release-4` |
| flat timing, both levels | 0 or better | setup +12.5 ps at SS; hold -5.2 ps at FF on 226 egress output ports (missed) | setup +12.6 ps; hold -10.1 ps at FF (missed) | own check, `release-4` |
| top hold cells | at most 10% of cell area | 0.76% at the top, 2.90% in the partition | 1.49% at the top, 2.90% in the partition | own check, `release-4` |
| SLVT share | at most 28% of cells | 0% at both levels | | own check, `release-4` |
| channels between partitions | at most 12 um | 9.990 um between columns, 11.718 um between the rows | | own check, `release-4` |
| top DRC, routing, LVS | no violation | none: DRC on 740 of 3,696 windows, no router violation, open or short | the same | `release-4`, `175a180` |
| die | two rows of four partitions | 839.592 x 432.810 um | | `release-4` |
| power on the workload | | 113.5 mW a partition (estimate), 929 mW for the block | | `release-4` |

Figures that rest on the SRAM models, whose Liberty is typical only, are estimates.

### Cells

Placed standard cells of run `release-4` (`make cell-counts`; the partition after its post-route ECO, as
sign-off reads it), taps and fill aside, against the requirements' estimates. The design keeps its eight banks, so the specification's planned size is corrected to these counts
(`doc/spec.rst`, Sizes).

| kind | `ibuf_pair` | `sorgue_ibuf` | die |
|---|---|---|---|
| synthesized logic | 32,513 | 10,248 | 270,352 |
| port, strip and crossing buffers | 1,172 | 9,688 | 19,064 |
| feedthrough buffers | 624 | 0 | 4,992 |
| timing and slew repair | 11,050 | 4,251 | 92,651 |
| clock tree | 613 | 364 | 5,268 |
| hold repair | 3,424 | 363 | 27,755 |
| scan output gates and buffers | 4 | 40 | 72 |
| placed in all | 49,400 | 24,954 | 420,154 |
| estimate | 25,000 | 12,000 | 212,000 |

## Using the repository

You need the installed sign-off command `signoff`, Verilator, OpenROAD, KLayout, ImageMagick, SymbiYosys with
Yices, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and the steps they run. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make check` | what continuous integration runs (`.ci/run` calls it), about 30 minutes |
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

The test command is `make check`. `.ci/run` passed at commit `ab1c341` in a clean clone with an empty HOME,
in 1,697 s on this machine beside other runs; later commits change records and documents only. `make signoff` builds both levels to GDS in about an hour on 15 cores,
and its sign-off runs take most of the rest, 5 hours in all in `release-3` and `release-4`: each top run
holds up to 15 GB and took about 3 hours 20 minutes on 7 cores, most of it in DRC.

## Open items

Each miss of a sign-off run or an own check stands in `signoff/pending` with its figure and cause.

- Top slew, A0 and B0. The crossings are held to 120 ps, B0's limit, because B0 cannot move their pins, and
  1,871 crossing pins miss it at SS in A0 (`release-4`), 6 of them also A0's 160 ps; every pin over its limit
  is a crossing pin. The M7 segment itself sets the slew: a strip driver's BUFx16f with 28.5 ps at its output
  reaches a band 98 um away at 116.6 ps (`doc/spec.rst`, Drivers, and review row R24). Meeting 120 ps needs
  shorter segments, with a second band in each partition, or the crossing tracks spread, and both move the
  partition's pins. Three attempts stand behind this: wide M7 wires (57,807 router violations), the band of
  BUFx16f feedthroughs, and the edge pins moved under the top's M6 tracks (`runs/feedthrough.rst`). A fourth,
  not signed off, found why the six worst pins exceed 160 ps: the partition's view gives them about 10 fF, the
  wire to a port buffer far inside. Holding the ingress buffers at the pins took every crossing pin under
  160 ps and the worst ingress pin to 133.8 ps at the flow's count, but missed setup on the north row's
  ingress by 11.7 ps with a BUFx4, or cost the top 1,861 hold cells with a BUFx8 (`runs/pair_inputs.rst`,
  commit `481c4ce`, kept off the release line).
- The output port `qs_nonempty[497]` (120.6 ps in `release-3`) and the B0 top's 285 pins off the crossings in
  `release-3` (46 in `b0-ports-signoff-1`: relay scan enables, repair buffers and the clock trunk's halves
  and north taps, up to 149.9 ps) are mended in A0: the top's slew stage aims at B0's 120 ps and judges a port's net at the port, and
  the trunk is repeated (`runs/top_slew.rst`). One pin off the crossings is left in B0, the relay scan enable
  `u_relay2.rdata[9]/SE` at 127.4 ps at SS, on a 140 um net of the south strip that the slew stage and the
  B0 ECO only resize, its driver being at its largest size; A0's limit there is 160 ps.
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle, so
  it reads 2.25% and 2.11% there, in `release-2`, `top-signoff-8`, `release-3` and `release-4` and in A0 and
  B0 alike (the `tool:` rows of `signoff/pending`). `make own-ir` stands in: with each partition's current spread over its
  supply pins in the same grid it reads 0.64% at the top's cells (`checks/README.rst`).
- The top's release run was last made in `release-3` and ended SIGNOFF FAIL: an open item fails under the
  release bars (electrical, ir). No release run was made in `release-4`.
- Flat timing fails hold at FF in `release-4`: -5.2 ps in A0 on 226 egress output ports (worst
  `egr_flit[3891]`) and -10.1 ps in B0 with its 10 ps of uncertainty, where sign-off's output hold reads the
  same port at +48.8 ps and `release-3` passed at +1.7 ps. The repeated trunk moved the mean clock arrival of
  the top's registers, from which the check counts a port's budget, from 487.4 to 500.5 ps at FF; why the two
  readings differ by 54 ps is not yet traced. Rows `flat-timing` and `b0-flat-timing` of `signoff/pending`.
- Flat timing counts the port budgets from the top's own registers, as the top's sign-off does. Counted from
  all registers of both levels, whose mean clock arrival is about 18 ps earlier, the input ports would miss
  hold by up to 12 ps (`runs/flat_hold.rst`); the integration guide states the top's reference.
- Four partition mutants survive, each explained in `runs/pair_signoff_6.rst` (two equivalent at the ports,
  two invisible to a zero-delay simulation), and one of the top in `mut-top-5` (`scan_in[25]` of `u_pair5`,
  untestable); the draws of `release-3` and `release-4` caught 30 of 30 at the top.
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
