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
add_pdn_stripe -grid core -layer M8 -width $settings(m8_width) -spacing $settings(m8_spacing) \
    -pitch $settings(m8_pitch) -offset $settings(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $settings(m9_width) -spacing $settings(m9_spacing) \
    -pitch $settings(m9_pitch) -offset $settings(m9_offset)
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

# Bumps on M9, VDD and VSS in a checkerboard whose outer bumps stand within half a pitch of the die edges
# Each bump is a pin of its net wherever its pad covers an M9 strap of that net. Sign-off feeds each net at
# these pins, its highest ones.
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set pitch $settings(bump_pitch)
set half [expr {$settings(bump_size) / 2}]
set m9 [$tech findLayer M9]
set columns [expr {int(round($width / $pitch))}]
set rows [expr {int(round($height / $pitch))}]
set x_start [expr {($width - ($columns - 1) * $pitch) / 2}]
set y_start [expr {($height - ($rows - 1) * $pitch) / 2}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }

    # Keep M9 pins for the bumps alone
    # The grid builder leaves a pin wherever a strap meets the die edge, and sign-off would feed the net there too.
    set edge_pins 0
    foreach pin [$bterm getBPins] {
        set kept {}
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                incr edge_pins
            } else {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $kept] == [llength [$pin getBoxes]]} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        if {[llength $kept] > 0} {
            set pin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $pin {*}$box
            }
            $pin setPlacementStatus $status
        }
    }
    if {$edge_pins > 0} {
        puts "pdn: $edge_pins pins of $net_name where M9 straps meet the die edge removed"
    }

    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set straps($net_name) {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set bumps($net_name) 0
    set feeds($net_name) 0
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bterm [$block findBTerm $net_name]
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $row * $pitch}]
        set pad_x0 [dbu [expr {$x - $half}]]
        set pad_x1 [dbu [expr {$x + $half}]]
        set pad_y0 [dbu [expr {$y - $half}]]
        set pad_y1 [dbu [expr {$y + $half}]]
        set covered 0
        foreach strap $straps($net_name) {
            lassign $strap sx0 sy0 sx1 sy1
            set x0 [expr {max($sx0, $pad_x0)}]
            set x1 [expr {min($sx1, $pad_x1)}]
            set y0 [expr {max($sy0, $pad_y0)}]
            set y1 [expr {min($sy1, $pad_y1)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            incr covered
        }
        if {$covered == 0} {
            error [format "pdn: the %s bump at (%.1f, %.1f) covers no M9 strap of its net" $net_name $x $y]
        }
        incr bumps($net_name)
        incr feeds($net_name) $covered
    }
}
foreach net_name {VDD VSS} {
    puts [format "pdn: %s has %d bumps every %.1f um in a checkerboard, %d pins on its M9 straps" $net_name \
        $bumps($net_name) $pitch $feeds($net_name)]
}

write_stage 3_pdn
