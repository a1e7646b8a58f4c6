kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.8

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.1334
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.427]
load_ff = 5

[[timing.port]]
name = "qs_*"
modes = ["func"]
output_ns = [0.0, 0.427]
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.427]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.587]
load_ff = 5

[[timing.port]]
name = "axil_phase"
modes = ["func"]
output_ns = [0.0, 0.533]
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.067]
output_ns = [0.0, 1.067]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_sustained_permille"
min = 833

[[goal]]
figure = "bench_cut_through_cycles"
max = 9

[[goal]]
figure = "bench_credit_return_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
min = 350000
max = 368500
