# Floorplan of the partition

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Sum macro and cell area of the netlist, with the band's feedthroughs apart, since repair leaves them alone
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set feed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getName] eq $settings(feed_cell)} {
        set feed_area [expr {$feed_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d+)_(.*)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_$flavour]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# Count one port buffer for each signal port but the clock and the band's, at the size that placement holds
proc area_of {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set ports 0
set port_area 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [string match feed_* $name]} continue
    if {[regexp $settings(crossing_outputs) $name] || [regexp $settings(scan_outputs) $name]} {
        set buffer $settings(crossing_buffer)
    } elseif {[regexp $settings(crossing_inputs) $name]} {
        set buffer $settings(crossing_input_buffer)
    } else {
        set buffer $settings(port_buffer)
    }
    set port_area [expr {$port_area + [area_of $buffer]}]
    incr ports
}

# Size a square core for the target utilization at placement
set placed_area [expr {($cell_area + $scan_area) * (1 + $settings(repair_growth)) + $feed_area + $port_area}]
foreach lib [$db getLibs] {
    set site [$lib findSite $settings(site)]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set side [expr {sqrt(($macro_area + $placed_area) / $settings(utilization))}]
set side [expr {ceil($side / $row_height) * $row_height}]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, scan %.1f um2, feedthroughs %.1f um2, %d port buffers %.1f um2" \
    $macro_area $cell_area $scan_area $feed_area $ports $port_area]
puts [format "floorplan: core %.2f um square for %.1f um2 at placement" $side [expr {$macro_area + $placed_area}]]

set margin $settings(core_margin)
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site $settings(site) -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

# Tracks of the kit, then M6 without every third track, which the top keeps
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m6 [[$db getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
set group [expr {3 * $settings(m6_pitch)}]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $settings(m6_offset) -y_pitch $group
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 \
    -y_offset [expr {$settings(m6_offset) + $settings(m6_pitch)}] -y_pitch $group

# Macro pins sit on M4 tracks when the macro's lower edge is on the M4 pitch.
proc on_m4 {y} {
    expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

set banks [macros_of $settings(bank_master)]
set links [macros_of $settings(link_master)]
if {[llength $banks] != $settings(banks) || [llength $links] != $settings(links)} {
    error "floorplan: [llength $banks] banks and [llength $links] link RAMs, planned for $settings(banks) and $settings(links)"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set link_width [microns [[[lindex $links 0] getMaster] getWidth]]
set link_height [microns [[[lindex $links 0] getMaster] getHeight]]
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $side}]
set y1 [expr {$margin + $side}]
set middle [expr {$x0 + $side / 2}]

# Bank rows from the south edge, with the clock gap between the second and third. The first two
# rows stand apart too: abutted, the lowest read pin of the upper bank sits between the lower bank's
# obstruction and its own supply pin, where the router cannot reach it.
set rows [list $y0 [on_m4 [expr {$y0 + $bank_height + $settings(bank_gap)}]]]
lappend rows [on_m4 [expr {[lindex $rows 1] + $bank_height + $settings(clock_gap)}]]

# Banks 0 to 2 on the west edge, pins facing east
foreach index {0 1 2} {
    place_macro -macro_name [[lindex $banks $index] getName] -exact \
        -location [list $x0 [lindex $rows $index]] -orientation MY
}

# Banks 4 to 6 on the east edge, pins facing west
foreach index {4 5 6} {
    place_macro -macro_name [[lindex $banks $index] getName] -exact \
        -location [list [expr {$x1 - $bank_width}] [lindex $rows [expr {$index - 4}]]] -orientation R0
}

# Banks 3 and 7 back to back in the middle, pins facing the side columns
place_macro -macro_name [[lindex $banks 3] getName] -exact \
    -location [list [expr {$middle - $bank_width}] $y0] -orientation R0
place_macro -macro_name [[lindex $banks 7] getName] -exact \
    -location [list $middle $y0] -orientation MY

# Link RAMs in the centre column, pins facing the queue table between them. They stand near the
# north edge, because their obstructions on M1 to M4 would otherwise cut the band above banks 3 and 7,
# where read and write data cross between the two channels.
set stack [expr {2 * $link_height + $settings(link_gap)}]
set link_rows [list [on_m4 [expr {$y1 - $settings(link_top_space) - $stack}]]]
lappend link_rows [on_m4 [expr {[lindex $link_rows 0] + $link_height + $settings(link_gap)}]]
foreach index {0 1} {
    place_macro -macro_name [[lindex $links $index] getName] -exact \
        -location [list [expr {$middle - $bank_width}] [lindex $link_rows $index]] -orientation MY
}
foreach index {2 3} {
    place_macro -macro_name [[lindex $links $index] getName] -exact \
        -location [list [expr {$middle + $bank_width - $link_width}] [lindex $link_rows [expr {$index - 2}]]] \
        -orientation R0
}

# Fix the macros and keep cells out of their halos
set halo $settings(halo)
foreach inst [concat $banks $links] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set region [list [expr {max($x0, [microns [$box xMin]] - $halo)}] [expr {max($y0, [microns [$box yMin]] - $halo)}] \
        [expr {min($x1, [microns [$box xMax]] + $halo)}] [expr {min($y1, [microns [$box yMax]] + $halo)}]]
    create_blockage -region $region -inst [$inst getName]
}

# Cut the rows round the macros and place taps
tapcell -distance $settings(tap_distance) -tapcell_master $settings(tap_master) \
    -endcap_master $settings(tap_master) -halo_width_x $halo -halo_width_y $halo

foreach inst [concat $banks $links] {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
write_stage 1_floorplan
