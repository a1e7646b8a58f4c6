include = "signoff/ibuf_pair_b0.limits.toml"
design = "designs/ibuf_pair.json"
patience = 2

# Revision B0: the layout is the partition after the B0 ECO (eco/ibuf_pair_b0.tcl) on A0's routed partition.
[vars]
layout = "build/ibuf_pair_b0"

[files]
synth = "build/synth/ibuf_pair/ibuf_pair.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO may resize and add cells. It keeps every cell of A0 where it stands, macros included, the pins,
# the outline and the clock tree, and the logic equal to A0's. The power grid shares M1 to M6 with the signal
# wires, so it is not frozen by layer here, and the grid and lvs checks judge it.
[frozen]
start = "build/ibuf_pair_eco/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on A0's routed partition, which ships as it is"

[[mode]]
name = "func"
sdc = ["eco/ibuf_pair_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/ibuf_pair_b0_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Port budgets, the partition's share of the top's (doc/spec.rst, Timing budgets)
# A crossing adds the top's strip driver or port buffer, two M7 segments and the other partition's feedthrough
# (doc/spec.rst, Feedthrough band), and its outputs drive a segment of about 30 fF.
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.025, 0.622]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.622]
load_ff = 30

[[timing.port]]
name = "qs_*"
modes = ["func"]
output_ns = [0.0, 0.622]
load_ff = 30

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.025, 0.760]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.255]
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.025, 5.365]
output_ns = [0.0, 5.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["shift"]
input_ns = [0.025, 5.365]
output_ns = [0.0, 5.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.365]
output_ns = [0.0, 5.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "simulation model of a macro, not part of the design"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "simulation model of a macro, not part of the design"
