kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.2

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "macro_area_um2"
min = 10272
max = 16498

[[goal]]
figure = "die_area_um2"
min = 37400
max = 39300
