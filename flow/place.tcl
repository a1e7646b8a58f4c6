# Global placement with timing repair at the slow corner

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 4_scan.odb]
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)

# The flow leaves the test pins free, so that shift paths are timed and repaired too.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Keep cell density low beside the pin edges of the macros, where every second M4 track ends in a pin.
# The strips hold for global placement only: taps stand in them, which legalization would refuse.
set strips {}
set halo $settings(halo)
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] core_left core_right
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set low [expr {[microns [$box xMax]] + $halo}]
        set high [expr {min([microns $core_right], $low + $settings(pin_strip))}]
    } else {
        set high [expr {[microns [$box xMin]] - $halo}]
        set low [expr {max([microns $core_left], $high - $settings(pin_strip))}]
    }
    lappend strips [create_blockage -region [list $low [microns [$box yMin]] $high [microns [$box yMax]]] \
        -max_density $settings(pin_strip_density)]
}

# Place once without timing, for the order of the scan chains
global_placement -density $settings(density) -random_seed $settings(seed)

# Stitch the chains in bands across the core, each band in turn from the other side
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flops [chain_order $flops]
set chains $settings(scan_chains)
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {[llength $flops] / $chains + ($chain < [llength $flops] % $chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    stitch_chain $chain $members
    puts "place: scan chain $chain holds [llength $members] flops"
}

# Remove tie cells and buffers that drive nothing now
remove_unloaded

# Buffer every port but the clock
# The band's ports take no port buffer and their nets no repair: the feedthrough cell is their buffer.
set feed_ports [get_ports {feed_north_in* feed_north_out* feed_south_in* feed_south_out*}]
set_dont_touch [get_nets -of_objects $feed_ports]
set before [logic_cells]
buffer_ports -inputs -outputs -buffer_cell $settings(port_buffer)
puts "place: [logic_cells] cells with port buffers, [expr {[logic_cells] - $before}] of them at the ports"
foreach bterm [$block getBTerms] {
    if {![string match feed_* [$bterm getName]]} continue
    set cells [lsort -unique [lmap term [[$bterm getNet] getITerms] { [[$term getInst] getMaster] getName }]]
    if {$cells ne [list $settings(feed_cell)]} {
        error "place: [$bterm getName] reaches $cells, not its feedthrough cell alone"
    }
}

# Drive each output that starts a crossing, and each scan output, from a strong buffer at its pin, and take
# each input that ends a crossing into its own buffer at the pin. Each buffer is fixed there, with nothing more on the net
# to the pin.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set reach [expr {$settings(crossing_rows) * 0.27}]
set held_kinds [list \
    $settings(crossing_outputs) $settings(crossing_buffer) "crossing outputs" \
    $settings(scan_outputs) $settings(crossing_buffer) "scan outputs" \
    $settings(crossing_inputs) $settings(crossing_input_buffer) "crossing inputs"]
set held_nets {}
set held_cells {}
foreach edge {north south} {
    set entries {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set master {}
        foreach {pattern cell kind} $held_kinds {
            if {[regexp $pattern $name]} {
                set master $cell
                break
            }
        }
        if {$master eq {}} continue
        set box [$bterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {($edge eq "north") != ($y > $core_top / 2)} continue
        set terms [[$bterm getNet] getITerms]
        set buffer [[lindex $terms 0] getInst]
        if {[llength $terms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "place: $name has no port buffer of its own"
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set target_y [expr {$edge eq "north" ? $core_top - 0.27 : $core_bottom}]
        lappend entries [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $target_y $buffer]
        lappend held_nets [$bterm getNet]
        lappend held_cells $buffer
        dict incr counts "$kind by $master"
    }
    if {[llength $entries] == 0} continue
    set rows [expr {$edge eq "north" ? [list [expr {$core_top - $reach}] $core_top] : [list $core_bottom [expr {$core_bottom + $reach}]]}]
    set moved [place_near [row_space {*}$rows] [lsort -real -index 0 $entries]]
    dict for {kind count} $counts {
        puts "place: $count $kind on the $edge edge"
    }
    puts [format "place: %d port buffers held on the %s edge, at most %.2f um from their pins" \
        [llength $entries] $edge $moved]
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

# Place for timing, then repair
global_placement -timing_driven -density $settings(density) -random_seed $settings(seed)
foreach strip $strips {
    odb::dbBlockage_destroy $strip
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
puts "place: [logic_cells] cells after repair"
write_verilog [file join $::env(BUILD_DIR) 5_place.v]
write_stage 5_place
