# Trial global route of the top placement, for its congestion

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 5_place.odb]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)
set report [file join $::env(BUILD_DIR) 5_place_congestion.rpt]
global_route -allow_congestion -congestion_report_file $report
puts "congestion: $report"
