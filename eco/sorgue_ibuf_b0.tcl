# B0 ECO of the routed top

source [file join [file dirname [info script]] .. flow top common.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(SOURCE) {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
puts "b0: [file tail $::env(SOURCE)] with [file tail $::env(SDC)] and the partition view [file tail $::env(PARTITION_LEF)]"

# Record the start, fill aside
remove_fillers
set start [record_cells]
puts "b0: [dict size $start] standard cells at the start"

# Read sign-off's extraction of the start at each corner, or extract
read_parasitics $::env(PARASITICS)

# Judge slew against B0's 120 ps less the partition flow's margin, since sign-off extracts afresh
set max_slew 120
set slew_margin 10
set slew_target [expr {$max_slew * (100 - $slew_margin) / 100.0}]
set buffer_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
puts "b0: start, [slew_summary slow $max_slew [file join $out slew_start.rpt]]"
foreach corner {slow fast} side {max min} {
    puts [format "b0: start, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Route as the top's flow does
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)

# Repair in rounds, each routed and extracted again. A net that reaches a partition pin or spans more than
# a partition's half side is only resized: such nets cross the partitions, where no row takes a buffer, and a
# buffer beside the driver leaves the wire's own slew as it is.
# In A0 the flow's own extraction read the top's hold 4.7 ps better than sign-off did, so the top keeps a larger margin.
set hold_margin 4
set rounds 3
set longest_buffered 100
for {set round 1} {$round <= $rounds} {incr round} {
    set violators [slew_violators slow $slew_target [file join $out slew_round$round.rpt]]
    puts "b0: round $round, [llength $violators] pins over $slew_target ps at SS"
    if {![llength $violators] && $round > 1} break
    set nets [violating_nets $violators]
    set inside [dict create]
    set reaching [dict create]
    dict for {name inst} $nets {
        set net [$block findNet $name]
        set reaches [expr {[net_span $net] > $longest_buffered}]
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                set reaches 1
                break
            }
        }
        dict set [expr {$reaches ? "reaching" : "inside"}] $name $inst
    }
    puts "b0: round $round, [dict size $reaching] nets reach a partition or span over $longest_buffered um,\
        [dict size $inside] lie in the top alone"
    global_route -start_incremental -allow_congestion
    set before [added_cells $start]

    # Repair hold at B0's uncertainty first, while the parasitics are still sign-off's, with no cell of the
    # clock tree moved
    if {$round == 1} {
        holding_placed {} {repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp}
    }

    # Resize or buffer each driver over the target. An output port's net is judged at the port.
    set spans [row_spans]
    set ports 0
    set changed {}
    dict for {name inst} $inside {
        set net [get_nets $name]
        if {![drives_port $net]} continue
        dict unset inside $name
        if {[port_slew $net] <= $slew_target && [worst_slew $net] <= $slew_target} continue
        set was [[$inst getMaster] getName]
        if {[resize_driver spans $net $inst $slew_target $settings(dont_use)]} {
            lappend changed $inst
            puts "b0: round $round, port driver [$inst getName] resized from $was to [[$inst getMaster] getName]"
            if {[port_slew $net] <= $slew_target} continue
        }
        set buffer [buffer_port $net $buffer_sizes $slew_target b0_port_${round}_$ports]
        incr ports
        lappend changed $buffer
        puts [format "b0: round %d, %s buffered at its port after %s %s by %s, %.1f ps at the port" $round $name \
            $was [$inst getName] [[$buffer getMaster] getName] [port_slew [get_nets -of_objects [get_pins [$buffer getName]/Y]]]]
    }
    puts "b0: round $round, $ports output ports buffered"
    lappend changed {*}[repair_slew $inside spans $slew_target $settings(dont_use) $buffer_sizes $round $violators]
    lappend changed {*}[repair_slew $reaching spans $slew_target $settings(dont_use) {} $round]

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
    detailed_route -output_drc [file join $out drc.rpt] -droute_time_limit $settings(route_time_limit) -verbose 1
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
puts "b0: $base.odb, .def and .v written"

# Time the result on a fresh extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "b0: end, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
puts "b0: end, [slew_summary slow $slew_target [file join $out slew_target.rpt]]"
puts "b0: end, [slew_summary slow $max_slew [file join $out slew_final.rpt]]"
