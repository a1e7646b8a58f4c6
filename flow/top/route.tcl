# Global and detailed routing of the top

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
read_stage [file join $::env(BUILD_DIR) 6_cts.odb] {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global route, up to M7, with the free M6 tracks over the partitions kept nearly whole
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)
set report [file join $::env(BUILD_DIR) 7_route_congestion.rpt]
global_route -allow_congestion -congestion_report_file $report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup on the global routes, whose detours and clock wires the placement estimate did not see, then
# route again. Hold waits for the balanced tree (hold.tcl).
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement -verbose
global_connect
global_route -allow_congestion -congestion_report_file $report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Detailed route, bounded in time, with the violations left written out
set violations [file join $::env(BUILD_DIR) 7_route_drc.rpt]
detailed_route -output_drc $violations -droute_time_limit $settings(route_time_limit) -verbose 1

# Route again from the wires left while a few violations remain, which a further call can open
for {set round 0} {$round < 2 && [detailed_route_num_drvs] > 0} {incr round} {
    puts "route: [detailed_route_num_drvs] violations after round $round, routing again"
    detailed_route -output_drc $violations -droute_time_limit $settings(route_time_limit) -verbose 1
}

# Take up the wires of every net round a violation that is still left, and route those nets anew
tear_up_violations $violations route

write_verilog [file join $::env(BUILD_DIR) 7_route.v]
write_stage 7_route
