# ibuf_pair, scan shift mode, without driving cells
# Units are ps and fF, as in the ASAP7 libraries.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift mode opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Loads
set_load 5 [all_outputs]
set_load 30 [get_ports {egr_valid* egr_flit* qs_nonempty* gnt_ready* ing_ready* crd_valid* crd_vl* feed_north_out* feed_south_out*}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but the band's: the top's 5000, its port buffer 45, repeated wire to the far column 300, strip wire 20
set feed_inputs [get_ports {feed_north_in* feed_south_in*}]
set feed_outputs [get_ports {feed_north_out* feed_south_out*}]
set inputs [lmap port [all_inputs -no_clocks] { expr {[lsearch -exact $feed_inputs $port] < 0 ? $port : [continue]} }]
set outputs [lmap port [all_outputs] { expr {[lsearch -exact $feed_outputs $port] < 0 ? $port : [continue]} }]
set_input_delay {*}$outside -max 5365 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5365 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Ingress and grant inputs keep the 25 ps of outside minimum delay of the functional mode, the top's port
# buffer and segment, which the top pads where it needs more.
set_input_delay {*}$outside -min 25 [get_ports {ing_valid* ing_flit* gnt_valid* gnt_queue*}]

# Crossing nets and the feedthroughs of the band, as in the functional mode
set_max_transition 120 [get_ports {egr_valid* egr_flit* qs_nonempty* gnt_ready* ing_ready* crd_valid* crd_vl*}]
set_max_transition 120 [concat $feed_inputs $feed_outputs]
set_input_delay 0 $feed_inputs
set_output_delay 0 $feed_outputs

# A feedthrough is a wire of the top repeated inside the partition, so its budget is a delay from pin to pin:
# 100 ps, its share of a crossing (doc/spec.rst, Timing budgets).
set_max_delay 100 -from $feed_inputs -to $feed_outputs
