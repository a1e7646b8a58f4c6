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

# Every port: half the shift period
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
