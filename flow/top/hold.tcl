# Hold repair of the balanced top on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
set balanced [file join $::env(BUILD_DIR) 8_balance]
set repaired [file join $::env(BUILD_DIR) 9_hold_both.odb]

# Worst hold of each mode
proc hold_report {label} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts [format "hold: %s, worst hold %.1f ps in the functional mode, %.1f ps in scan shift" $label $worst $shift]
}

# Repair both modes, and end on the functional constraints
proc repair_modes {} {
    global settings
    repair_timing -hold -hold_margin $settings(hold_margin) {*}$::env(HOLD_OPTIONS)
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $settings(hold_margin) {*}$::env(HOLD_OPTIONS)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

proc load_stage {odb corners} {
    global settings
    read_corners $corners
    read_db $odb
    wire_values
    set_dont_use $settings(dont_use)
    unset_dont_use $settings(hold_cells)
    read_spef $::balanced.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Repair first with both corners loaded, where a hold cell that would break setup at SS is not taken
load_stage $balanced.odb {slow fast}
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] { $inst getName }]
hold_report "balanced tree, both corners"
repair_modes
hold_report "after the repair at both corners, new wires estimated"
write_db $repaired

# Repair what is left at the fast corner alone
# Sign-off times each corner in a session of its own, where the budgets count from the register nearest the
# mean at that corner alone. With both corners loaded another register was chosen, and the worst hold read
# 1.7 ps more than at the fast corner alone.
ord::clear
load_stage $repaired fast
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)
global_route -start_incremental -allow_congestion
hold_report "at the fast corner alone"
repair_modes
set known [dict create]
foreach name $before {
    dict set known $name 1
}
set added [lmap inst [$block getInsts] { expr {[dict exists $known [$inst getName]] ? [continue] : $inst} }]
puts "hold: repair added [llength $added] cells"
hold_report "after the repair, new wires estimated"
reroute $added {} "hold repair" 9_hold
check_placement -verbose
global_connect
file delete $repaired

# Figures on a fresh extraction
extract_stage 9_hold
hold_report "routed"
puts "hold: [logic_cells] cells"
write_verilog [file join $::env(BUILD_DIR) 9_hold.v]
write_stage 9_hold
