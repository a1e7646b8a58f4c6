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

# Drive each output that starts a crossing from a strong buffer at its pin, fixed there, with nothing more on
# the net to the pin
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set reach [expr {$settings(crossing_rows) * 0.27}]
set strong [[ord::get_db] findMaster $settings(crossing_buffer)]
foreach edge {north south} {
    set entries {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp $settings(crossing_outputs) $name]} continue
        set box [$bterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {($edge eq "north") != ($y > $core_top / 2)} continue
        set driver [driver_of [$bterm getNet]]
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
            error "place: $name has no port buffer"
        }
        $driver swapMaster $strong
        set target_y [expr {$edge eq "north" ? $core_top - 0.27 : $core_bottom}]
        lappend entries [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $target_y $driver]
        lappend crossing_nets [$bterm getNet]
        lappend crossing_cells $driver
    }
    set rows [expr {$edge eq "north" ? [list [expr {$core_top - $reach}] $core_top] : [list $core_bottom [expr {$core_bottom + $reach}]]}]
    set moved [place_near [row_space {*}$rows] [lsort -real -index 0 $entries]]
    puts [format "place: %d crossing outputs on the %s edge driven by %s, at most %.2f um from their pins" \
        [llength $entries] $edge $settings(crossing_buffer) $moved]
}
foreach net $crossing_nets {
    $net setDoNotTouch 1
}
foreach inst $crossing_cells {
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
