# ECO on the routed partition

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(SOURCE) {slow fast}
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# Read sign-off's extraction, or extract
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "eco: parasitics from $::env(SPEF)"
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "eco: parasitics extracted"
}

# Judge slew against sign-off's limit less a margin, in ps: sign-off extracts afresh and read 165 ps on a pin
# that this stage's extraction put under 160
set max_slew 160
set slew_target [expr {$max_slew * (100 - $settings(slew_margin)) / 100.0}]
set_max_transition $slew_target [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the pins over the limit at SS
set slew_report [file join $eco_dir slew_slow.rpt]
set violators [slew_violators slow $slew_target $slew_report]
puts "eco: [llength $violators] pins over $slew_target ps at SS: $violators"

# Find the ports that meet logic with no buffer or inverter between
# An inverter counts as a port buffer, as it does at sign-off, because repair chains end on them at many ports.
proc is_repeater {inst} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

set unbuffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] == $output && ![is_repeater [$term getInst]]} {
            lappend unbuffered $port
            break
        }
    }
}
puts "eco: [llength $unbuffered] ports with no buffer: [lmap port $unbuffered { $port getName }]"

# Record every movable cell's place, fill aside
remove_fillers
set places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCoreAutoPlaceable] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set places [$inst getName] [$inst getLocation]
    }
}

# Open the incremental route
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
foreach {layer adjustment} $settings(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set changed {}
set touched {}

# Resize each over-limit driver, and split the nets that a larger driver could not bring under the target:
# these are long wires that the router took round the banks
lassign [repair_routed_slew $violators $slew_target $settings(eco_repeater) eco] repaired resized added
lappend changed {*}$repaired

# Put a buffer at each port that has lost its own
foreach port $unbuffered {
    set net [$port getNet]
    set box [$port getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set label [regsub -all {[][]} [$port getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $settings(port_buffer) \
        -location [list $x $y] -buffer_name eco_port_$label -net_name eco_port_net_$label]
    lappend changed [$block findInst [get_full_name $buffer]]
    incr added
    puts "eco: [$port getName] buffered by [get_full_name $buffer]"
}

# Legalize the changed cells only
set held {}
dict for {name location} $places {
    set inst [$block findInst $name]
    if {$inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {name location} $places {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
puts "eco: $resized cells resized, $added added, $moved of [dict size $places] placed cells moved"

# Route the touched nets again
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets rerouted: [lmap net $touched { $net getName }]"
global_route -end_incremental
set edge_cuts [hold_edge_cuts]
detailed_route -bottom_routing_layer $settings(min_layer) -top_routing_layer $settings(max_layer) \
    -output_drc [file join $eco_dir eco_drc.rpt] -verbose 1
release_edge_cuts $edge_cuts

# Fill and connect supplies
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

# Write the views
set base [file join $eco_dir final]
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
puts "eco: $base.odb, .def and .v written"

# Time the result on a fresh extraction
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "eco: %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
puts "eco: [llength [slew_violators slow $slew_target $slew_report]] pins over $slew_target ps at SS after the ECO"
