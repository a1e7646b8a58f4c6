# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` of run `release-11` (`runs/release.rst`, commit `f686790`),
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
revision, though only open rows keep it back: its setup, hold, DRC, LVS and routing pass, as do the A0 flat
check and every A0 own check, and the crossings' slew and the IR check's `tool:` rows stay open. In B0 the flat check's hold (-0.7 ps) stays open too. Against `release-10`, the own IR figure and B0's pins off the crossings read worse, and every other listed figure better.
Every figure below comes from run `release-11` (`runs/release.rst`), unless a row names another run. Its
partition steps are `make signoff`'s on a clean checkout of commit `f4441ec`: the partition's layout, views,
both partition recording runs and the proof of the reset copy. Its top steps (the top's layout, both top
sign-off runs, the B0 top ECO, the own checks and the B0 checks) were run on the same build at commit
`f686790`, which changes only the top's placement and slew stage, so that the partition's layout and sign-off
runs stand as they were. `f686790` is the commit of the last finished layout; later commits change records
and documents only.

| configuration | run, commit | verdict |
|---|---|---|
| `ibuf_pair` (A0), recording run | `release-11`, `f4441ec` | SIGNOFF PASS, 28 checks |
| `ibuf_pair_b0` (B0), recording run | `release-11`, `f4441ec` | SIGNOFF PASS, 29 checks |
| `sorgue_ibuf` (A0), recording run | `release-11`, `f686790` | SIGNOFF OPEN: 27 checks pass, DRC, LVS, routing, slack, clocks, levels and goals among them; open: electrical (crossing slew) and IR, on their `signoff/pending` rows |
| `sorgue_ibuf_b0` (B0), recording run | `release-11`, `f686790` | SIGNOFF OPEN: 28 checks pass, frozen, DRC, LVS, routing, slack and clocks among them; open: electrical (slew) and IR, on their `signoff/pending` rows |
| release runs (`--release`) of either level | not made on this layout | the last, in `release-3`, passed the partition and failed the top |

All eleven own checks passed, among them the new check of the cut spacing between the two levels
(`own-edge-cuts`), and 5 of the 6 B0 checks (the B0 flat check fails on hold, below). The proof of the reset copy passed. The top's DRC marker of `release-10` is mended: the partition's router keeps
its cuts off its edges and off the ends of its edge pins (`runs/edge_cuts.rst`). Releases 1.0 and 1.1 were
recorded at commits `4d75beb` (`release-3`) and `4842c0b` (`release-4`), neither signed off.

## Targets and results

| target | specification | A0 | B0 | run, commit |
|---|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | 833 | `release-11` bench |
| cut-through, grant held | at most 9 cycles | 7 | 7 | `release-11` bench |
| credit return | at most 4 cycles | 0 | 0 | `release-11` bench |
| VLs 1 to 3 after a bad sideband flit, VL 0 stopped | keep moving | 499 of 500 flits per 1,000 cycles a port | | bench run `sb_recovery`, `runs/recovery.rst` |
| partition setup at SS, extracted | 0 or better | +14.3 ps | +14.3 ps | `release-11` |
| partition hold at FF, extracted | 0 or better, 10 ps of uncertainty in B0 | +9.4 ps | +4.4 ps | `release-11` |
| partition max transition | 160 ps (B0 120 ps), 120 ps on crossing nets | met | met, worst 107.8 ps at the ECO's count | `release-11` |
| partition IR drop | 1.2% | 0.65% | the same | `release-11` |
| partition clock skew, port skew | within the 100 ps through the hierarchy | 22.7 ps, 14.9 ps | the same | `release-11` |
| partition die | 37,400 to 39,300 um2 | 39,275 um2 (198.18 um square) | the same | `release-11` |
| partition utilization | 54% | 54.78% of the 193.86 um core at placement | | own check, `release-11` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.1%, 26 of 30 (86.7%), 20 of 20 control | the same | `release-11` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 100%, 100% | 100%, 100% | `release-11` |
| B0 cells moved in the partition | at most 3% | | 14 of 49,392 (0.03%): 10 added, 4 resized; at the top, which has no such limit, 1,265 of 27,014 (4.68%): 1,255 added, 10 resized | B0 check, `release-11` |
| B0 logic equal to A0, no flop added | proved at both levels | | proved at both levels; no flop added or removed | B0 check, `release-11` |
| top setup at SS, extracted | 0 or better | +47.4 ps (`gnt_queue[21]` into `u_pair2`) | +46.4 ps (`gnt_queue[21]` into `u_pair2`) | `release-11` |
| top hold, extracted | 0 or better, 10 ps of uncertainty in B0 | +2.2 ps (`ing_flit[1143]` into `u_pair2`) | +4.1 ps (`u_pair4` into the egress register of `egr_flit[2716]`) | `release-11` |
| top max transition | 160 ps (B0 120 ps), 120 ps on crossing nets and the block's ports | 1,046 crossing pins over 120 ps (worst 139.7 ps, none over 160 ps); no other pin over its limit | 1,275 crossing pins over their limits (worst 139.8 ps), 6 pins off the crossings (worst 132.5 ps) | `release-11` |
| top IR drop | 1.8% of 0.63 V | sign-off: 2.36% VDD, 1.84% VSS, each at a partition's middle node (`tool:` rows); own check: 0.99% and 1.02% at the top's cells, 0.33% at the partition pins | sign-off: 2.36%, 1.84%, as in A0 (`tool:` rows); own check not run on B0 | `release-11` |
| skew through the hierarchy | at most 100 ps | 66.1 ps at SS, 54.1 ps at FF over 64,423 registers | 66.6 ps at SS, 54.5 ps at FF | own check, `release-11` |
| flat timing, both levels | 0 or better | setup +39.2 ps at SS, hold +2.6 ps at FF | setup +39.1 ps, hold -0.7 ps at FF on 152 egress output ports | own check, `release-11` |
| top hold cells | at most 10% of cell area | 2.89% at the top, 2.24% in the partition | 5.09% at the top, 2.24% in the partition | own check, `release-11` |
| SLVT share | at most 28% of cells | 0% at both levels | | own check, `release-11` |
| channels between partitions | at most 12 um | 9.180 um between columns, 11.484 um between the rows | | own check, `release-11` |
| cut spacing between the levels | no pair within the kit's spacing | none, over all eight partition copies | none | own check, `release-11` |
| top DRC, routing, LVS | no violation | pass; no router violation, open or short | pass; no router violation, open or short | `release-11` |
| top die | at most 368,500 um2 | 364,869 um2 (840.402 x 434.160 um) | | `release-11` |
| power on the workload | | 113.3 mW a partition (estimate), 927.5 mW for the block | | `release-11` |

Figures that rest on the SRAM models, whose Liberty is typical only, are estimates.

### Cells

Placed standard cells of run `release-11` (`make cell-counts`), taps and fill aside, against the
requirements' estimates. The design keeps its eight banks, so the specification's planned size is corrected
to these counts (`doc/spec.rst`, Sizes). The limits file's size check counts the partition's 33,741
synthesized cells against its 50,000.

| kind | `ibuf_pair` | `sorgue_ibuf` | die |
|---|---|---|---|
| synthesized logic | 32,454 | 10,707 | 270,339 |
| port, strip and crossing buffers | 1,201 | 9,690 | 19,298 |
| feedthrough buffers | 624 | 0 | 4,992 |
| timing and slew repair | 11,850 | 4,472 | 99,272 |
| clock tree | 481 | 383 | 4,231 |
| hold repair | 2,778 | 1,722 | 23,946 |
| scan output gates and buffers | 4 | 40 | 72 |
| placed in all | 49,392 | 27,014 | 422,150 |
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

The test command is `make check`. `.ci/run` passed at commit `f686790` in a clean clone with an empty HOME,
in 1,990 s on this machine beside the B0 top's sign-off run; later commits change records, documents and pending
rows only. `make signoff` builds both levels to GDS in about 25 minutes on 15 cores, and its sign-off runs
take most of the rest. In `release-11` the two partition runs took 47 and 63 minutes side by side, and each
top run about two hours on 12 cores, most of it in DRC. The B0 top's run follows the A0 top's, since two top
runs side by side ran out of memory in `release-6` (one process held 23 GB).

## Open items

Each miss of a sign-off run or an own check stands in `signoff/pending` with its figure and cause.

- Top slew, A0 and B0. The crossings are held to 120 ps, B0's limit, because B0 cannot move their pins, and
  1,046 crossing pins miss it at SS in A0 (963 band inputs and 74 ingress pins of the north row, 9 band inputs
  of the south row; worst `u_pair7/feed_north_in[484]` 139.7 ps, none over A0's 160 ps); every A0 pin over
  its limit is a crossing pin. In B0, 1,275 crossing pins miss the 111.6 to 120 ps that the B0 partition views give them (worst
  `u_pair4/feed_north_in[134]` 139.8 ps), and six pins off the crossings miss 120 ps: three repair buffers'
  inputs on nets that span over 100 um (`load_slew11345/A` 132.5 ps the worst), for which the ECO found no
  driver size that meets its target where they stand, and three egress register inputs at the end of a
  crossing, up to 123.4 ps. In `release-10` four pins off the crossings missed, the worst at 123.9 ps; the
  three repair buffers' nets first read over 120 ps in A0 with the drivers at two depths (`strip-drivers-5`). The M7 segment itself sets the slew: a strip driver's BUFx16f
  with 28.5 ps at its output reaches a band 98 um away at 116.6 ps (`doc/spec.rst`, Drivers, and review row
  R24). Meeting 120 ps needs shorter segments, with a second band in each partition, or the crossing tracks
  spread, and both move the partition's pins. Three attempts stand behind this: wide M7 on every crossing
  (57,807 router violations), the band of BUFx16f feedthroughs, and the edge pins moved under the top's M6
  tracks (`runs/feedthrough.rst`). Wide M7 does serve the few slowest segments: the eight over 138 ps now
  read 68 to 85 ps at the flow's count, while widening the 76 over 130 ps pushed their neighbours off their
  tracks (`runs/wide_crossings.rst`). Against `release-10` (1,364 pins, worst 143.1 ps) both figures are
  lower.
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle, so
  it reads 2.36% (VDD, `u_pair1`) and 1.84% (VSS, `u_pair0`) there in `release-11`, as in earlier runs (the
  `tool:` rows of `signoff/pending`, tried again in this run). `make own-ir` stands in: with each partition's
  current spread over its supply pins in the same grid, at the SS corner's 0.63 V, it reads 0.99% and 1.02% at
  the top's cells and 0.33% at the partition pins (`checks/README.rst`), within the top's 1.8%. This is worse
  than the 0.90% and 0.87% of `release-10`. The worst cells are the north row's ingress drivers, which now
  stand in the south strip near their partitions; spreading them over two depths took only 4% to 6% off
  their drop, and what sets it was not found (`runs/strip_drivers.rst`). Its power is the workload's at the
  typical corner held at 0.63 V, which overstates the current.
- B0 flat timing: hold -0.7 ps at FF on 152 egress output ports (worst `egr_flit[3847]`), counted from the
  top's own registers with B0's 10 ps of uncertainty, where sign-off's B0 top reads +4.1 ps on the same layout
  and the A0 flat check passes at +2.6 ps. The difference in the port reference on these paths was not traced.
  It stands in `signoff/pending` (`b0-flat-timing`); `release-10` read -8.0 ps.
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
- No ECO or metal patch was written for the DRC marker of `release-10`, so none is kept in the tree.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/integration.rst`: what the chip around the block must provide
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification_models.rst`: the Murphi and reference models
- `eco/README.rst`: the B0 ECO and its checks
- `runs/runs.rst`: the run table and records
- `tools/README.rst`: the tools and which one runs each step
