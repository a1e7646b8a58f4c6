# Trial global route of the placement, for its congestion

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 5_place.odb]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [file join $::env(BUILD_DIR) 5_place_congestion.rpt]
puts "congestion: [file join $::env(BUILD_DIR) 5_place_congestion.rpt]"
