# Sorgue-IBUF

Sorgue-IBUF is the shared-buffer ingress block for 16 ports of a 64-port, 200 Gb/s scale-up switch, built
in the ASAP7 PDK at 937.5 MHz. Each pair of ports shares a 512-flit buffer in eight SRAM banks, keeps 32
linked-list queues for each port, and returns credits to the link partner as flits leave. Eight hardened
port-pair partitions (`ibuf_pair`) sit under a thin top (`sorgue_ibuf`) with the egress retiming, the
AXI4-Lite registers and the clock divider: 96 SRAMs in all.

![Routed partition ibuf_pair](doc/images/ibuf_pair.png)

The picture is the routed partition `ibuf_pair` (run `pair-route-o` of `runs/runs.rst`, commit `a4debcc`),
drawn by `flow/picture.tcl` from its final DEF and scaled by `make pictures`: eight 64x256 banks in three
columns, the four link RAMs near the north edge, and the two datapath channels.

**RTL freeze** is at commit `6d2eeb8`: later RTL changes need a reason from a report, a review or a failing test,
and coverage runs in CI from here on.

**State: not signed off.** The RTL, the testbench and both Murphi models pass. The partition is routed to GDS
and through a post-route ECO stage; its last whole sign-off run (`runs/pair_signoff_2.rst`) passed 24 checks,
failed DRC and LVS on a stale GDS and one port buffer, which the ECO stage's output then passed in a partial
run, and leaves its mutant score open in `signoff/pending`. The top is placed; its clock tree misses setup and its routing is open, so no
top-level sign-off has run. The B0 ECO is not started.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate per port, in and out | at least 833 flits per 1,000 cycles | 833 (1,000 on one queue) | bench `test=workload`, `60848be` |
| cut-through, grant held | at most 9 cycles | 7 | bench `test=workload`, `60848be` |
| credit return | at most 4 cycles | 0 | bench `test=workload`, `60848be` |
| partition setup at SS, routed and extracted | WNS 0 or better | +62.0 ps | `pair-signoff-2`, `637ba2b` |
| partition hold at FF, routed | 0 or better | +10.9 ps | `pair-signoff-2`, `637ba2b` |
| partition max transition | 160 ps | 143.4 ps after the ECO stage | `pair-eco-1`, `1e85323` |
| partition IR drop | 1.2% | 0.66% | `pair-signoff-2`, `637ba2b` |
| partition clock skew | 100 ps through the hierarchy | 33 ps inside the partition | `pair-signoff-2`, `637ba2b` |
| partition utilization at placement | 54% | 54.3% (core 190.62 um) | own check, `4c4b7d2` |
| hold cells | at most 10% of cell area | 2.7% (2,983 cells) | `pair-route-o`, `a4debcc` |
| SRAM clock advance | about 40 ps at FF | 39 to 47 ps | `pair-route-o`, `a4debcc` |
| SLVT share | at most 28% of cells | 0% | own check, placed data |
| top setup at SS, placed | -53 ps or better (placement goal) | -26.4 ps, hold +16.4 ps at FF | `top-place`, `4aabe44` |
| top setup at SS after the clock tree | 0 or better | -243 ps, 256 endpoints | top flow at `fd5b1d0` |
| channels between partitions | at most 12 um | 11.844 um | own check, `4aabe44` |
| die | two rows of four partitions | 835.4 x 423.9 um | top floorplan, `4aabe44` |
| partition cells | 25,000 planned | 31,290 synthesized, 46,760 routed | `pair-synth-1`, `pair-route-o` |
| top cells | 12,000 planned | 17,107 synthesized, partitions aside | `top-synth-1` |
| SRAMs | 96 | 96 (12 a partition) | RTL |
| top routing, sign-off, skew 100 ps, top IR 1.8% | sign-off | not yet run | |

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
| `make signoff` | every level to GDS, both sign-off runs, the own checks and the proofs |

The test command is `make check`.

## Open items

- `ibuf_pair`: a whole sign-off run on the ECO stage's output, on which DRC, LVS, electrical, slack, routing,
  clocks, grid, placement, macros and equivalence have passed in partial runs; the mutant score is 24 of 30
  against 26, with the six survivors explained in `runs/mutants_1.rst`.
- `sorgue_ibuf`: setup after the clock tree (-243 ps at SS), detailed routing (violations left), GDS, the
  top's views and its sign-off run; flat timing and skew through the hierarchy on routed data; IR drop from
  the bumps. The register block is kept out of mutation because its gated clock races in the flattened
  simulation (`runs/mutants_1.rst`).
- The B0 hold and transition ECO.
- RTL internal assertions were removed because they fire from the random start states of gate-level
  simulation. The invariants rest on the bench and the pipeline model.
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
