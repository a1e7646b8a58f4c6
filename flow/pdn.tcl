# Power grid of the partition

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 2_pins.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 over cells and banks alike
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
    -pitch $settings(m5_pitch) -offset $settings(m5_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro pins on M4 meet the M5 straps above them
define_pdn_grid -name macros -macro -default -halo [list $settings(halo) $settings(halo) $settings(halo) $settings(halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 straps are one track wide, which no via rule of the kit joins to a wide M5 strap, so they,
# their vias and the supply pins are drawn here: a via of one cut, as tall as the strap, wherever it
# crosses an M5 strap.
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [odb::dbVia_create $block power_m5_m6]
set cut_x [dbu 0.012]
set half_height [dbu [expr {$settings(m6_width) / 2}]]
set enclosure_x [dbu 0.023]
odb::dbBox_create $via [$tech findLayer V5] [expr {-$cut_x}] [expr {-$half_height}] $cut_x $half_height
odb::dbBox_create $via $m5 [expr {-$enclosure_x}] [expr {-$half_height}] $enclosure_x $half_height
odb::dbBox_create $via $m6 [expr {-$enclosure_x}] [expr {-$half_height}] $enclosure_x $half_height

# Pairs on the two tracks between the top's free ones, VDD below VSS, in every few groups of three
set group [expr {3 * $settings(m6_pitch)}]
set pitch [expr {$settings(m6_pitch_groups) * $group}]
set first [expr {ceil($core_bottom / $group) * $group + $settings(m6_offset)}]
set core_top [microns [$core yMax]]
set left [$core xMin]
set right [$core xMax]
set straps 0
foreach net_name {VDD VSS} shift [list 0 $settings(m6_pitch)] {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set columns {}
    foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    for {set y [expr {$first + $shift}]} {$y + $settings(m6_width) / 2 < $core_top} {set y [expr {$y + $pitch}]} {
        set centre [dbu $y]
        set crossings {}
        foreach column $columns {
            lassign $column x low high
            if {$low <= $centre - $half_height && $high >= $centre + $half_height} {
                lappend crossings $x
            }
        }

        # Skip a strap that no M5 strap reaches, such as the lowest VDD one below the M5 straps' ends
        if {![llength $crossings]} continue
        odb::dbSBox_create $wire $m6 $left [expr {$centre - $half_height}] $right [expr {$centre + $half_height}] STRIPE
        foreach x $crossings {
            odb::dbSBox_create $wire $via $x $centre STRIPE
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 $left [expr {$centre - $half_height}] $right [expr {$centre + $half_height}]
        $pin setPlacementStatus FIRM
        incr straps
    }
}
puts [format "pdn: %d M6 straps from y %.3f, a pair every %.3f um" $straps $first $pitch]
write_stage 3_pdn
