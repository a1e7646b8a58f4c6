# sorgue_ibuf, scan shift mode
# Units are ps and fF, as in the ASAP7 libraries.

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Shift mode holds the divider open, so its output follows the core clock edge for edge.
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk -divide_by 1 \
    [get_pins -hierarchical u_clkdiv*/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 5 [get_clocks axil_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Design rules
set_max_transition 160 [current_design]

# Shift mode opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Loads
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# AXI4-Lite ports on the divided clock, as in functional mode, whose registers take the core clock late
# behind the open divider: half the shift period
set axil_inputs [get_ports {axil_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$outside_axil -max 5000 $axil_inputs
set_input_delay {*}$outside_axil -min 0 $axil_inputs
set_output_delay {*}$outside_axil -max 5000 $axil_outputs
set_output_delay {*}$outside_axil -min 0 $axil_outputs

# Every other port: half the shift period
set core_inputs [lmap port [all_inputs -no_clocks] { expr {[lsearch -exact $axil_inputs $port] < 0 ? $port : [continue]} }]
set core_outputs [lmap port [all_outputs] { expr {[lsearch -exact $axil_outputs $port] < 0 ? $port : [continue]} }]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
