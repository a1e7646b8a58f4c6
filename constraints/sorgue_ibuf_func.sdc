# sorgue_ibuf, functional mode
# Units are ps and fF, as in the ASAP7 libraries.

# Clocks
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# The divider is a clock gate that opens on alternate cycles, so its output carries half the core rate.
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins -hierarchical u_clkdiv*/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 5 [get_clocks axil_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Design rules
set_max_transition 160 [current_design]

# Crossings through the partitions' bands are held to the 120 ps of revision B0, whose ECO can only resize
# their drivers. The partition's views carry the limit on its crossing pins, where the segments end.
set_max_transition 120 [get_ports {ing_valid* ing_flit* ing_ready* crd_valid* crd_vl* qs_nonempty* gnt_valid* gnt_queue* gnt_ready*}]

# Functional mode holds the scan multiplexers on D and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The partitions hold their scan outputs low through a gate on scan_mode, which their timing view cannot show,
# since one view serves both modes. The partition's sign-off proves its netlist equal to the RTL, whose scan
# outputs are tied low, with scan_mode and scan_en at 0 ([[inserted]] in signoff/ibuf_pair.toml).
set_case_analysis 0 [get_pins u_pair*/scan_out*]

# Loads
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

# Ingress (south edge)
set_input_delay {*}$outside -max 427 [get_ports {ing_valid* ing_flit*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid* ing_flit*}]
set_output_delay {*}$outside -max 427 [get_ports ing_ready*]
set_output_delay {*}$outside -min 0 [get_ports ing_ready*]

# Credits (south edge)
set_output_delay {*}$outside -max 427 [get_ports {crd_valid* crd_vl*}]
set_output_delay {*}$outside -min 0 [get_ports {crd_valid* crd_vl*}]

# Queue status (north edge)
set_output_delay {*}$outside -max 427 [get_ports qs_nonempty*]
set_output_delay {*}$outside -min 0 [get_ports qs_nonempty*]

# Grants (north edge)
set_input_delay {*}$outside -max 533 [get_ports {gnt_valid* gnt_queue*}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_valid* gnt_queue*}]
set_output_delay {*}$outside -max 427 [get_ports gnt_ready*]
set_output_delay {*}$outside -min 0 [get_ports gnt_ready*]

# Egress (north edge)
set_output_delay {*}$outside -max 587 [get_ports {egr_valid* egr_flit*}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid* egr_flit*}]

# AXI4-Lite (west edge), on the divided clock
set axil_inputs [get_ports {axil_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$outside_axil -max 1067 $axil_inputs
set_input_delay {*}$outside_axil -min 0 $axil_inputs
set_output_delay {*}$outside_axil -max 1067 $axil_outputs
set_output_delay {*}$outside_axil -min 0 $axil_outputs

# Phase of the divided clock, on the core clock
set_output_delay {*}$outside -max 533 [get_ports axil_phase]
set_output_delay {*}$outside -min 0 [get_ports axil_phase]

# Reset and scan (west edge)
set_input_delay {*}$outside -max 533 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 533 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Exceptions

# The core copy of the AXI4-Lite reset loads the port only in the core cycle that ends at an axil_clk edge
# (axil_phase high), two core cycles after the port changes, so its path from the port has two cycles. The port
# sample beside it decides the copy only in the core cycle after an axil_clk edge, so the sample taken at that
# edge is the only one read, and its path has two cycles too. While both resets are low the port is not read,
# and the divider restarts on rst_n alone. Both conditions are proved in checks/proofs/reset_copy.sby
# (make proofs) and asserted in ibuf_reset_pipe.
set_multicycle_path 2 -setup -from [get_ports axil_rst_n] -to [get_pins {u_reset.axil_rst_core_n*/D u_reset.axil_rst_port_n*/D}]
set_multicycle_path 1 -hold -from [get_ports axil_rst_n] -to [get_pins {u_reset.axil_rst_core_n*/D u_reset.axil_rst_port_n*/D}]

# The register that masks the AXI4-Lite handshakes after a reset also loads only in core cycles that end at
# an axil_clk edge, or while both resets are low, so the handshake outputs behind it have two core cycles. The
# load condition is asserted in ibuf_reset_pipe (hold_at_axil_edges) and proved with the reset copy's by make
# proofs, and the bench checks at the ports that these outputs change only at axil_clk edges or while both
# resets are low.
set axil_handshakes [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}]
set_multicycle_path 2 -setup -start -from [get_pins u_reset.restart_hold*/CLK] -to $axil_handshakes
set_multicycle_path 1 -hold -start -from [get_pins u_reset.restart_hold*/CLK] -to $axil_handshakes

# Scan inputs serve only in shift mode: in functional mode scan_en is low, so no flop captures them. Their
# setup is therefore not timed at the core period, and hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
