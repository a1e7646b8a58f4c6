# Slew repair of the routed top on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
read_corners
read_db [file join $::env(BUILD_DIR) 9_hold.odb]
wire_values
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
read_spef [file join $::env(BUILD_DIR) 9_hold.spef]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)

# Pins over the limit less a margin at SS, since sign-off extracts afresh
set max_slew 160
set target [expr {$max_slew * (100 - $settings(slew_margin)) / 100.0}]
set report [file join $::env(BUILD_DIR) 10_slew_start.rpt]
set pins [slew_violators slow $target $report]
puts "slew: [llength $pins] pins over $target ps at SS"

# Leave the crossings and the clock tree to their own drivers
set repairable {}
set left [dict create]
foreach name $pins {
    set net [net_of_name $name]
    set reason {}
    if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
        set reason "clock tree"
    } else {
        foreach pin [get_pins -of_objects $net] {
            if {[regexp $settings(crossing_pins) [get_full_name $pin]]} {
                set reason crossing
                break
            }
        }
    }
    if {$reason eq {}} {
        lappend repairable $name
    } else {
        dict incr left $reason
    }
}
dict for {reason count} $left {
    puts "slew: $count pins left alone: $reason"
}

# Resize or split, then place and route the changed cells again. The scan pins stay free while the nets are
# judged, as in the report.
unset_case_analysis [get_ports {scan_mode scan_en}]
global_route -start_incremental -allow_congestion
lassign [repair_routed_slew $repairable $target $settings(slew_repeater) slew $settings(split_span)] changed resized added
set changed [lsort -unique $changed]
puts "slew: $resized drivers resized, $added buffers added"
reroute $changed {} "slew repair" 10_slew
check_placement -verbose
global_connect

# Figures on a fresh extraction
extract_stage 10_slew
set after [slew_violators slow $max_slew [file join $::env(BUILD_DIR) 10_slew_end.rpt]]
puts "slew: routed, [llength $after] pins over $max_slew ps at SS"
foreach corner {slow fast} side {max min} {
    puts [format "slew: routed, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "slew: [logic_cells] cells"
write_verilog [file join $::env(BUILD_DIR) 10_slew.v]
write_stage 10_slew
