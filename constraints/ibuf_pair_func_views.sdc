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
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress (south edge): top 427, top input buffer 45, M7 crossing 75, strip and channel wire 20
set_input_delay {*}$outside -max 567 [get_ports {ing_valid* ing_flit*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid* ing_flit*}]
set_output_delay {*}$outside -max 567 [get_ports ing_ready*]
set_output_delay {*}$outside -min 0 [get_ports ing_ready*]

# Credits (south edge): top 427, top output buffer 45, M7 crossing 75, strip and channel wire 20
set_output_delay {*}$outside -max 567 [get_ports {crd_valid* crd_vl*}]
set_output_delay {*}$outside -min 0 [get_ports {crd_valid* crd_vl*}]

# Queue status (north edge): as credits
set_output_delay {*}$outside -max 567 [get_ports qs_nonempty*]
set_output_delay {*}$outside -min 0 [get_ports qs_nonempty*]

# Grants (north edge): top 533 in, 427 out, with the same buffer and crossing
set_input_delay {*}$outside -max 673 [get_ports {gnt_valid* gnt_queue*}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_valid* gnt_queue*}]
set_output_delay {*}$outside -max 567 [get_ports gnt_ready*]
set_output_delay {*}$outside -min 0 [get_ports gnt_ready*]

# Egress (north edge) into the top's retiming registers: M7 crossing 75, strip wire 20,
# register setup 30, and 75 for clock skew between the levels
set_output_delay {*}$outside -max 200 [get_ports {egr_valid* egr_flit*}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid* egr_flit*}]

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
