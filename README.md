# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` of run `pair-signoff-7` (`runs/runs.rst`, commit `e949426`),
drawn by `flow/picture.tcl` from its final DEF and scaled by `make pictures`: eight 64x256 banks in three
columns, the four link RAMs near the north edge, and the two datapath channels. `doc/images/sorgue_ibuf.png`
is the routed top of run `top-route-3`.

**RTL freeze** was declared at commit `6d2eeb8`. Later RTL changes each have a reason from a review or a report:
the grant limit of 15 a queue and the pool limit of 128 a pair less 64 (review rows R13 and R14 of
`doc/design_review.rst`, from failing bench runs), the register bus that moved the per-port registers into the
partitions (the top's first route left 608,556 router violations, mostly on the configuration and status
buses, rows R17 to R21), its narrowing to 54 wires (sign-off's structure check), and the feedthrough ports
`feed_north_in`, `feed_north_out` (612 bits) and `feed_south_in`, `feed_south_out` (12 bits) of `ibuf_pair`.
These repeat every partition crossing once inside the partition it crosses, because the slew report of the
top's first whole sign-off run (`top-signoff-1`) found 4,029 pins over the 160 ps limit on the unrepeated
212 um M7 crossings, worst 472.8 ps (`doc/spec.rst`, Feedthrough band). Coverage runs in CI.

**State: the partition signs off; the top does not.** `signoff run signoff/ibuf_pair.toml` gave SIGNOFF PASS
with 28 checks in run `pair-signoff-9` at commit `8eedd08`, with the feedthrough band (`runs/feedthrough.rst`).
The top's first whole sign-off run (`top-signoff-1`, layout of commit `8d7eb12`, `runs/top_route.rst`) failed
slack, slew, IR drop, port skew and two constraint items. Routed through the bands (`top-route-7`, commit
`e0faf58`), the top has no router violation, and sign-off's timing checks (`top-signoff-6p`) pass setup and
hold. Slew still misses: 2,194 crossing pins exceed the 120 ps that the crossings are held to, and 101 other
pins exceed 160 ps. The misses stand with their figures in `signoff/pending`. DRC and LVS passed at both levels
in the last whole runs. The B0 ECO is not started.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | `pair-signoff-9` bench, `8eedd08` |
| cut-through, grant held | at most 9 cycles | 7 | `pair-signoff-9` bench, `8eedd08` |
| credit return | at most 4 cycles | 0 | `pair-signoff-9` bench, `8eedd08` |
| partition setup at SS, extracted | 0 or better | +10.5 ps (a feedthrough, 89.5 of its 100 ps), +25.2 ps on clocked paths | `pair-signoff-9`, `8eedd08` |
| partition hold at FF, extracted | 0 or better | +9.3 ps | `pair-signoff-9`, `8eedd08` |
| partition max transition | 160 ps, 120 ps on crossing nets | passes (electrical) | `pair-signoff-9`, `8eedd08` |
| partition IR drop | 1.2% | 0.65% | `pair-signoff-9`, `8eedd08` |
| partition clock skew | within the 100 ps through the hierarchy | 26 ps inside the partition | `pair-signoff-9`, `8eedd08` |
| partition utilization at placement | 54% | 54.3% (core 193.05 um) | floorplan check, `8eedd08` |
| partition hold cells | at most 10% of cell area | 2.62% (176 um2) | own check, `pair-signoff-7` layout |
| SRAM clock advance | about 40 ps at FF | 40.7 to 47.0 ps | partition flow, `8dfe127` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.0%, 26 of 30 | `pair-signoff-9`, `8eedd08` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 29 of 30, 20 of 20 | `mut-top-5`, `b7db8de` |
| top setup at SS, extracted | 0 or better | +85.6 ps | `top-signoff-6p`, `e0faf58` |
| top hold at FF, extracted | 0 or better | +15.5 ps | `top-signoff-6p`, `e0faf58` |
| top max transition | 160 ps, 120 ps on crossing nets | crossings: 2,194 pins over 120 ps, worst 173.0 ps; 101 other pins over 160 ps, worst 276.6 ps | `top-signoff-6p`, `e0faf58` |
| top IR drop | 1.8% | 1.00% (own check; sign-off reads 2.37% at a partition's middle node) | `top-ir-2`, `58b6887` |
| skew through the hierarchy | at most 100 ps | 108.2 ps at SS | own check, `top-signoff-1` |
| flat timing, both levels | 0 or better | setup -9.3 ps, hold -7.5 ps | own check, `top-signoff-1` |
| top hold cells | at most 10% of cell area | 18.4% | own check, `top-signoff-1` |
| SLVT share | at most 28% of cells | 0% at both levels | own check, `top-signoff-1` layouts |
| channels between partitions | at most 12 um | 9.990 um between columns, 11.718 um between the rows | top floorplan, `e0faf58` (own check not run) |
| die | two rows of four partitions | 839.592 x 432.810 um | `top-route-7`, `e0faf58` |
| partition cells | 25,000 planned | 33,776 synthesized, 49,400 placed | `pair-signoff-9`, `8eedd08` |
| top cells | 12,000 planned | 9,981 synthesized, 39,538 placed | `top-route-3`, `8d7eb12` |
| SRAMs | 96 | 96 (12 a partition) | RTL |
| power on the workload | | 113.5 mW a partition (`pair-signoff-9`); 914.7 mW in all before the bands (`top-signoff-1`) (estimates) | `pair-signoff-9`, `top-signoff-1` |

Figures that rest on the SRAM models, whose Liberty is typical only, are estimates.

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
| `make signoff` | every level to GDS, both sign-off runs, the own checks and the proofs |

The test command is `make check`.

## Open items

Each miss of a sign-off run or an own check stands in `signoff/pending` with its figure and cause.

- Top slew: each crossing now runs through a feedthrough in the band of the partition it crosses, and none of
  the crossings exceeds 173 ps (six exceed 160 ps), but 2,194 crossing pins exceed the 120 ps that they are
  held to for B0. A BUFx16f on about 110 um of M7 among the other crossings gives 120 to 175 ps where 105 ps was
  estimated. Stronger drivers or a second feedthrough are still to be tried. The scan enable near `u_pair1`
  and the clock trunk exceed 160 ps (`runs/feedthrough.rst`).
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle (its
  `tool:` row in `signoff/pending`), so `make own-ir` judges the top grid, with each partition's current spread
  along its supply pins (`checks/README.rst`). With the grid of `runs/top_ir.rst` it gives 1.00% (`top-ir-2`).
- Hold through the hierarchy: sign-off through the partition views passes, and flat timing across both levels'
  netlists and parasitics read hold -12.7 ps on the ingress of `u_pair0` and `u_pair1` in `top-clock-1`
  (`runs/top_clock.rst`); the two readings disagree and the cause is open.
- No top run has been recorded in `runs/signoff.csv`, because none has passed.
- The B0 hold and transition ECO.
- Four partition mutants of the last draw survive, each explained in `runs/pair_signoff_6.rst` (two equivalent
  at the ports, two invisible to a zero-delay simulation).
- Duplicated code between the partition's and the top's flow scripts (scan, timing and placement procedures) is
  still to be shared.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and ordering rules
- `doc/integration.rst`: what the chip around the block must provide
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification_models.rst`: the Murphi and reference models
- `runs/runs.rst`: the run table and records
- `tools/README.rst`: the tools and which one runs each step
