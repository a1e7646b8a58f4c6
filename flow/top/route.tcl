# Global and detailed routing of the top

source [file join [file dirname [info script]] common.tcl]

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
# A crossing that steps one track to meet its partition pin was seen to jog on a free M6 track over the
# partition with its two V6 cuts too close, and the router did not open that from its own wires. Each further
# round tears up twice as far round the markers, since one round at 1.5 um was seen to leave two such jogs.
set reach $settings(reroute_reach)
for {set round 0} {$round < $settings(reroute_rounds) && [detailed_route_num_drvs] > 0} {incr round} {
    set markers {}
    set stream [open $violations]
    foreach line [split [read $stream] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] \
                [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
        }
    }
    close $stream
    global_route -start_incremental -allow_congestion
    set torn 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$wire getBBox]
        foreach marker $markers {
            lassign $marker mx0 my0 mx1 my1
            if {[$box xMin] <= $mx1 && [$box xMax] >= $mx0 && [$box yMin] <= $my1 && [$box yMax] >= $my0} {
                odb::dbWire_destroy $wire
                incr torn
                break
            }
        }
    }
    global_route -end_incremental -allow_congestion
    puts "route: [llength $markers] violations left, $torn nets within $reach um of them routed anew"
    detailed_route -output_drc $violations -droute_time_limit $settings(route_time_limit) -verbose 1
    set reach [expr {2 * $reach}]
}
puts "route: [detailed_route_num_drvs] violations left, in $violations"

write_verilog [file join $::env(BUILD_DIR) 7_route.v]
write_stage 7_route
