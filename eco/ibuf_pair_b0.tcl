# B0 ECO of the routed partition

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(SOURCE) {slow fast}
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
puts "b0: [file tail $::env(SOURCE)] with [file tail $::env(SDC)]"

# Record the start, fill aside
remove_fillers
set start [record_cells]
puts "b0: [dict size $start] standard cells at the start"

# Read sign-off's extraction of the start at each corner, or extract
read_parasitics $::env(PARASITICS)

# Judge slew against B0's 120 ps less the flow's margin, since sign-off extracts afresh
set max_slew 120
set slew_target [expr {$max_slew * (100 - $settings(slew_margin)) / 100.0}]
set buffer_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
puts "b0: start, [slew_summary slow $max_slew [file join $out slew_start.rpt]]"
foreach corner {slow fast} side {max min} {
    puts [format "b0: start, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Route within the partition's layers
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair in rounds, each routed and extracted again, until no pin is over the target. Three rounds took the
# pins over the target from 54 to 27 to 10 and left two over 120 ps.
set hold_margin 2
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    set violators [slew_violators slow $slew_target [file join $out slew_round$round.rpt]]
    puts "b0: round $round, [llength $violators] pins over $slew_target ps at SS"
    if {![llength $violators] && $round > 1} break
    set nets [violating_nets $violators]
    global_route -start_incremental
    set before [added_cells $start]

    # Repair hold at B0's uncertainty first, while the parasitics are still sign-off's. The delay cells are
    # free, and no cell of the clock tree moves. Only the functional mode is repaired: with the scan
    # ports left free, the scan output gates read as hold misses that neither mode has, and padded 328 paths.
    if {$round == 1} {
        unset_dont_use $settings(hold_cells)
        holding_placed {} {repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp}
        set_dont_use $settings(hold_cells)
    }

    # Resize or buffer each driver over the target
    set spans [row_spans]
    set changed [repair_slew $nets spans $slew_target $settings(dont_use) $buffer_sizes $round $violators]

    # Legalize the new and resized cells only
    foreach inst [added_cells $start] {
        if {$inst ni $before} {
            lappend changed $inst
        }
    }
    set changed [lsort -unique $changed]
    legalize_changed $changed

    # Route the touched nets again
    set touched [nets_of $changed]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "b0: round $round, [llength $changed] cells changed, [llength $touched] nets rerouted"
    global_route -end_incremental
    set edge_cuts [hold_edge_cuts]
    detailed_route -bottom_routing_layer $settings(min_layer) -top_routing_layer $settings(max_layer) \
        -output_drc [file join $out drc.rpt] -verbose 1
    release_edge_cuts $edge_cuts
    puts "b0: round $round, [detailed_route_num_drvs] router violations"
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set moved [count_changes $start b0]

# Fill and connect supplies
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

# Write the views
set base [file join $out final]
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
puts "b0: $base.odb, .def and .v written"

# Time the result on a fresh extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "b0: end, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
puts "b0: end, [slew_summary slow $slew_target [file join $out slew_target.rpt]]"
puts "b0: end, [slew_summary slow $max_slew [file join $out slew_final.rpt]]"
