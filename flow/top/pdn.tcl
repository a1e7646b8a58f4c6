# Power grid of the top

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 2_pins.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps where the cells stand, and the M7 to M9 mesh over the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
    -pitch $settings(m5_pitch) -offset $settings(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $settings(m6_width) -spacing $settings(m6_spacing) \
    -pitch $settings(m6_pitch) -offset $settings(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $settings(m7_width) -spacing $settings(m7_spacing) \
    -pitch $settings(m7_pitch) -offset $settings(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $settings(upper_width) -spacing $settings(upper_spacing) \
    -pitch $settings(upper_pitch) -offset $settings(upper_offset)
add_pdn_stripe -grid core -layer M9 -width $settings(upper_width) -spacing $settings(upper_spacing) \
    -pitch $settings(upper_pitch) -offset $settings(upper_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $settings(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(m8_m9_cut_pitch)

# Partition pins on M6 meet the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells $settings(partition) \
    -halo [list $settings(halo) $settings(halo) $settings(halo) $settings(halo)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $settings(m6_m7_cut_pitch)

pdngen

# Count the vias that reach the partition pins
set boxes [lmap inst [partitions] { $inst getBBox }]
foreach net_name {VDD VSS} {
    set joined 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            foreach box $boxes {
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] \
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr joined
                    break
                }
            }
        }
    }
    puts "pdn: $net_name reaches the partitions through $joined M6 to M7 vias"
    if {$joined == 0} {
        error "pdn: $net_name does not reach the partitions"
    }
}

# Bumps on M9, VDD and VSS alternating like a checkerboard
# Each bump is a pin on the M9 straps of its net under its pad, and each strap under it a feed point.
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set pitch $settings(bump_pitch)
set half [expr {$settings(bump_size) / 2}]
set m9 [$tech findLayer M9]
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set x_start [expr {($width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {($height - ($rows - 1) * $pitch) / 2}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set straps($net_name) {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps($net_name) [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set sources($net_name) {}
    set bumps($net_name) 0
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bterm [$block findBTerm $net_name]
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $row * $pitch}]
        set pad_x0 [dbu [expr {$x - $half}]]
        set pad_x1 [dbu [expr {$x + $half}]]
        set pad_y0 [dbu [expr {max(0, $y - $half)}]]
        set pad_y1 [dbu [expr {min($height, $y + $half)}]]
        foreach strap $straps($net_name) {
            lassign $strap sx0 sx1
            if {$sx1 <= $pad_x0 || $sx0 >= $pad_x1} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 $sx0 $pad_y0 $sx1 $pad_y1
            $pin setPlacementStatus FIRM
            lappend sources($net_name) [format {["M9", %.3f, %.3f]} [microns [expr {($sx0 + $sx1) / 2}]] $y]
        }
        incr bumps($net_name)
    }
}

# Feed points for the IR-drop analysis of sign-off
set stream [open [file join $::env(BUILD_DIR) power_sources.toml] w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
    puts $stream "sources.$net_name = \[[join $sources($net_name) {, }]\]"
    puts [format "pdn: %s has %d bumps every %.1f um, %d feed points on its M9 straps" $net_name \
        $bumps($net_name) $pitch [llength $sources($net_name)]]
}
close $stream
puts "pdn: feed points in [file join $::env(BUILD_DIR) power_sources.toml]"

write_stage 3_pdn
