# Top pins by edge and interface

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 1_floorplan.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set pairs [partitions]

# Widths of the top buses
set widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[} [$bterm getName] -> bus]} {
        dict incr widths $bus
    }
}

# Partition pin of a top port bit: the same bus, the port's field within the pair
proc partition_pin {name} {
    global pairs widths
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        return {}
    }
    set field [expr {[dict get $widths $bus] / 16}]
    set port [expr {$bit / $field}]
    set pair [lindex $pairs [expr {$port / 2}]]
    set iterm [$pair findITerm [format "%s\[%d\]" $bus [expr {($port % 2) * $field + $bit % $field}]]]
    if {$iterm eq "NULL"} {
        error "pins: $name has no partition pin"
    }
    list $pair $iterm
}

# Put the ports of buses onto one edge, under or over their partition pins
# Ports of the partition row that lies against the edge go on M5, each on the track of its partition pin or
# the next free one, since the partition's output pins stand on M3 between its M5 pins. Ports of the far
# row cross the near partition on M7, so they stand on M7, every second track, in groups centred on their
# partition pins, and their wires need no jog to reach their crossing tracks.
proc tracks_of {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set xs [$grid getGridX]
    set origin [microns [lindex $xs 0]]
    list $origin [expr {[microns [lindex $xs 1]] - $origin}]
}

proc place_under_partitions {buses edge} {
    global settings die_top
    set y [expr {$edge eq "south" ? 0 : $die_top}]
    set near_row [expr {$edge eq "south" ? 0 : 1}]
    set near {}
    set far {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(\w+)\[} $name -> bus] || $bus ni $buses} continue
        lassign [partition_pin $name] pair iterm
        regexp {(\d+)$} [$pair getName] -> pair_index
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$pair_index / $settings(columns) == $near_row} {
            lappend near [list $x $name]
        } else {
            lappend far [list $x $name]
        }
    }

    lassign [tracks_of $settings(pin_layer_vertical)] origin track
    set last -1
    set moved 0
    foreach entry [lsort -real -index 0 $near] {
        lassign $entry x name
        set index [expr {round(($x - $origin) / $track)}]
        if {$index <= $last} {
            set index [expr {$last + 1}]
            incr moved
        }
        place_pin -pin_name $name -layer $settings(pin_layer_vertical) -location [list [expr {$origin + $index * $track}] $y]
        set last $index
    }

    lassign [tracks_of $settings(pin_layer_far)] origin track
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $far] {
        if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > 5.0} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
        set sum 0.0
        foreach entry $group {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        set start [expr {$sum / [llength $group] - ([llength $group] - 1) * $track}]
        set index [expr {round(($start - $origin) / $track)}]
        foreach entry $group {
            place_pin -pin_name [lindex $entry 1] -layer $settings(pin_layer_far) \
                -location [list [expr {$origin + $index * $track}] $y]
            incr index 2
        }
    }
    puts "pins: $edge edge, [llength $near] pins of the near row on $settings(pin_layer_vertical), $moved of them a\
        track or more aside, and [llength $far] of the far row on $settings(pin_layer_far) in [llength $groups] groups"
}

# Ingress and credits on the south edge
place_under_partitions {ing_valid ing_flit ing_ready crd_valid crd_vl} south

# Egress, queue status and grants on the north edge
place_under_partitions {egr_valid egr_flit qs_nonempty gnt_valid gnt_queue gnt_ready} north

# Put a list of ports on the west edge, from y up or down
proc place_west {names y direction} {
    global settings
    foreach name $names {
        place_pin -pin_name $name -layer $settings(pin_layer_horizontal) -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $direction * $settings(west_pin_step)}]
    }
}

proc bits {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[scan [$bterm getName] "$bus\[%d\]" index] == 1} {
            lappend names [list $index [$bterm getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# Clock in the middle channel, where the trunk runs
lassign [dict get [strips] middle] mx0 my0 mx1 my1
set clock_y [expr {($my0 + $my1) / 2}]
place_pin -pin_name clk -layer $settings(pin_layer_horizontal) -location [list 0 $clock_y] -force_to_die_boundary
puts [format "pins: clk at y %.2f" $clock_y]

# AXI4-Lite above the clock
set axil {}
foreach name {axil_rst_n axil_awvalid axil_awready} {
    lappend axil $name
}
set axil [concat $axil [bits axil_awaddr] axil_wvalid axil_wready [bits axil_wdata] [bits axil_wstrb] \
    axil_bvalid axil_bready [bits axil_bresp] axil_arvalid axil_arready [bits axil_araddr] \
    axil_rvalid axil_rready [bits axil_rdata] [bits axil_rresp] axil_phase]
place_west $axil [expr {$my1 + 2.0}] 1
puts "pins: west, [llength $axil] AXI4-Lite pins above the middle channel"

# Reset and scan below the clock
set control [concat rst_n scan_en scan_mode [bits scan_in] [bits scan_out]]
place_west $control [expr {$my0 - 2.0}] -1
puts "pins: west, [llength $control] reset and scan pins below the middle channel"

# Every port must have its place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}

write_stage 2_pins
