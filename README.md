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
with 28 checks in run `pair-signoff-7` at commit `e949426` (`runs/pair_signoff_6.rst`). The top is routed to GDS
with no router violation, and its first whole sign-off run (`top-signoff-1`, layout of commit `8d7eb12`,
`runs/top_route.rst`) fails slack, slew, IR drop, port skew and two constraint items, which stand with their
figures in `signoff/pending`. DRC and LVS pass at both levels. The B0 ECO is not started.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | `pair-signoff-7` bench, `e949426` |
| cut-through, grant held | at most 9 cycles | 7 | `pair-signoff-7` bench, `e949426` |
| credit return | at most 4 cycles | 0 | `pair-signoff-7` bench, `e949426` |
| partition setup at SS, extracted | 0 or better | +45.7 ps | `pair-signoff-7`, `e949426` |
| partition hold at FF, extracted | 0 or better | +11.1 ps | `pair-signoff-7`, `e949426` |
| partition max transition | 160 ps | passes (electrical) | `pair-signoff-7`, `e949426` |
| partition IR drop | 1.2% | 0.64% | `pair-signoff-7`, `e949426` |
| partition clock skew | within the 100 ps through the hierarchy | 25 ps inside the partition | `pair-signoff-7`, `e949426` |
| partition utilization at placement | 54% | 54.2% (core 191.43 um) | own check in CI, `e949426` |
| partition hold cells | at most 10% of cell area | 2.62% (176 um2) | own check, `pair-signoff-7` layout |
| SRAM clock advance | about 40 ps at FF | 40.7 to 47.0 ps | partition flow, `8dfe127` |
| coverage, mutants (partition) | 90% lines and branches, 85% of mutants | 100%, 98.0%, 26 of 30 | `pair-signoff-7`, `e949426` |
| mutants (top, register block included) | 85% of mutants, 70% of control mutants | 29 of 30, 20 of 20 | `mut-top-5`, `b7db8de` |
| top setup at SS, extracted | 0 or better | -13.7 ps, 6 endpoints | `top-signoff-1`, `8d7eb12` |
| top hold at FF, extracted | 0 or better | -2.7 ps, 40 endpoints | `top-signoff-1`, `8d7eb12` |
| top max transition | 160 ps | 472.8 ps, 4,029 pins (partition crossings) | `top-signoff-1`, `8d7eb12` |
| top IR drop | 1.8% | 1.00% (own check; sign-off reads 2.37% at a partition's middle node) | `top-ir-2`, `58b6887` |
| skew through the hierarchy | at most 100 ps | 108.2 ps at SS | own check, `top-signoff-1` |
| flat timing, both levels | 0 or better | setup -9.3 ps, hold -7.5 ps | own check, `top-signoff-1` |
| top hold cells | at most 10% of cell area | 18.4% | own check, `top-signoff-1` |
| SLVT share | at most 28% of cells | 0% at both levels | own check, `top-signoff-1` layouts |
| channels between partitions | at most 12 um | 11.610 um | own check, `top-signoff-1` |
| die | two rows of four partitions | 837.972 x 429.300 um | `top-route-3`, `8d7eb12` |
| partition cells | 25,000 planned | 33,116 synthesized, 47,727 placed | `pair-signoff-7`, `e949426` |
| top cells | 12,000 planned | 9,981 synthesized, 39,538 placed | `top-route-3`, `8d7eb12` |
| SRAMs | 96 | 96 (12 a partition) | RTL |
| power on the workload | | 109.9 mW a partition, 914.7 mW in all (estimates) | `pair-signoff-7`, `top-signoff-1` |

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

- Top slew: the crossings of a partition are single 200 um M7 wires, and extraction gives nearly twice the
  capacitance that the plan assumed, so 4,029 pins miss 160 ps. Closing them needs wide M7 wires that the
  router can place, or a repeater site inside the partitions. The top's setup miss sits on the same wires.
- Top IR drop: sign-off's IR check draws each partition's current at one node in the partition's middle (its
  `tool:` row in `signoff/pending`), so `make own-ir` judges the top grid, with each partition's current spread
  along its supply pins (`checks/README.rst`). With the grid of `runs/top_ir.rst` it gives 1.00% (`top-ir-2`).
- Port skew of four reset registers (66 ps against 53 ps), skew through the hierarchy (108 ps), hold cells at the
  top (18.4%), and hold at FF: -6.6 ps on the partition views that the top now reads, -7.5 ps flat
  (`runs/views.rst`), on the ingress of `u_pair0`, whose hold the top repaired against older views.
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
