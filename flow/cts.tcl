# Clock tree and repair at both corners

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 5_place.odb] {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
unset_case_analysis [get_ports {scan_en scan_mode}]

# Estimate clock wires on the layers they will take, not the platform's thin default
set_wire_rc -clock -layer $settings(clock_min_layer)

# Free the delay cells for hold repair
unset_dont_use $settings(hold_cells)

# Clock the SRAMs ahead of the registers, for their 50 ps hold. The tree builder turns a latency
# set on a pin into skew and then removes it; the value is given at the slow corner, at which the
# tree is built, and comes to about 40 ps at the fast one.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in $settings(macro_clock_pins)} {
            lappend sram_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
}
set_clock_latency $settings(sram_clock_latency) $sram_pins
clock_tree_synthesis -max_skew $settings(clock_max_skew) -max_slew $settings(clock_max_slew) \
    -apply_ndr none -latency_as_skew
estimate_parasitics -placement

# Report how far the SRAMs lead the registers' mean, and the registers' spread
foreach corner {slow fast} {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "cts: %s corner, %d registers from %.1f to %.1f ps, mean %.1f ps" $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    foreach pin $sram_pins {
        set time [clock_arrival $pin $corner]
        puts [format "cts: %s corner, %-44s %6.1f ps, %5.1f ahead" $corner [get_full_name $pin] $time [expr {$mean - $time}]]
    }
}

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
check_placement -verbose
global_connect

# Hold cells and their share of the standard-cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area
write_stage 6_cts
