# ibuf_pair, functional mode, without driving cells
# Units are ps and fF, as in the ASAP7 libraries.

# Clock
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Design rules
set_max_transition 160 [current_design]

# Functional mode holds the scan multiplexers on D and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Loads
# An output that starts a crossing, and a feedthrough's output, drive the next segment, about 110 um of M7.
set_load 5 [all_outputs]
set_load 30 [get_ports {egr_valid* egr_flit* qs_nonempty* gnt_ready* ing_ready* crd_valid* crd_vl* feed_north_out* feed_south_out*}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossings: a port on the south or north edge is a crossing for one row of partitions, so it takes the
# crossing row's share: top 427 (533 for grants), the top's strip driver or port buffer 45, a segment to the
# band 25, the other partition's feedthrough 100 and a segment from the band 25
# An ingress or grant input takes 25 ps of outside minimum delay, the top's port buffer and segment at FF.
# The row that a crossing reaches straight from the top's ports gets any hold padding that it needs at the top,
# so that the row behind a feedthrough keeps a fast path inside.

# Ingress and credits (south edge)
set_input_delay {*}$outside -max 622 [get_ports {ing_valid* ing_flit*}]
set_input_delay {*}$outside -min 25 [get_ports {ing_valid* ing_flit*}]
set_output_delay {*}$outside -max 622 [get_ports {ing_ready* crd_valid* crd_vl*}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready* crd_valid* crd_vl*}]

# Queue status and gnt_ready (north edge)
set_output_delay {*}$outside -max 622 [get_ports {qs_nonempty* gnt_ready*}]
set_output_delay {*}$outside -min 0 [get_ports {qs_nonempty* gnt_ready*}]

# Grants (north edge): the shares above come to 728, and the grants take 32 ps more, because the south row's
# grants pass a feedthrough of about 106 ps and a segment of about 34 ps at 115 ps of slew at SS.
set_input_delay {*}$outside -max 760 [get_ports {gnt_valid* gnt_queue*}]
set_input_delay {*}$outside -min 25 [get_ports {gnt_valid* gnt_queue*}]

# Egress (north edge) into the top's retiming registers: two segments 50, feedthrough 100, register setup 30,
# and 75 for clock skew between the levels
set_output_delay {*}$outside -max 255 [get_ports {egr_valid* egr_flit*}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid* egr_flit*}]

# Crossing nets are held to the 120 ps of revision B0, whose ECO can only resize their drivers.
set_max_transition 120 [get_ports {egr_valid* egr_flit* qs_nonempty* gnt_ready* ing_ready* crd_valid* crd_vl*}]

# Register bus (south edge), from and to the partition's relay, which stands under these pins on the divided
# clock: clock to output 65 or setup 30, a channel wire of 20, the rest for the divided clock's gate and skew.
# cfg_rst_n, the relay's copy of the AXI4-Lite reset on the core clock, takes the same budget.
set_input_delay {*}$outside -max 533 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 533 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# Reset from the top's reset pipeline, as configuration; scan as the top's own scan ports
set_input_delay {*}$outside -max 533 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 533 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Feedthroughs of the band, with no register between their pins
set feed_inputs [get_ports {feed_north_in* feed_south_in*}]
set feed_outputs [get_ports {feed_north_out* feed_south_out*}]
set_max_transition 120 [concat $feed_inputs $feed_outputs]
set_input_delay 0 $feed_inputs
set_output_delay 0 $feed_outputs

# A feedthrough is a wire of the top repeated inside the partition, so its budget is a delay from pin to pin:
# 100 ps, its share of a crossing (doc/spec.rst, Timing budgets).
set_max_delay 100 -from $feed_inputs -to $feed_outputs
