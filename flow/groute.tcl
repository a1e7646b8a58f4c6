# Global routing and repair on its wires

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage [file join $::env(BUILD_DIR) 6_cts.odb] {slow fast}
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use $settings(hold_cells)
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $settings(congestion_iterations) \
    -congestion_report_file [file join $::env(BUILD_DIR) 7_groute_congestion.rpt]

# Repair on the routed estimate, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings(hold_margin)
repair_design -slew_margin $settings(route_slew_margin)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(BUILD_DIR) 7_groute_congestion.rpt]
check_placement -verbose
global_connect

# Figures
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area
write_stage 7_groute
