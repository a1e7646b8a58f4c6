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

# Partition pin that a top port bit reaches: the band pin or edge pin on its net, or for egress, which the
# retiming registers take, the pin that brings the flit to the north strip
proc partition_pin {name} {
    global pairs widths settings
    set block [ord::get_db_block]
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] eq $settings(partition)} {
            return [list [$term getInst] $term]
        }
    }
    if {![regexp {^(egr_valid|egr_flit)\[(\d+)\]$} $name -> bus bit]} {
        error "pins: $name reaches no partition"
    }
    set field [expr {[dict get $widths $bus] / 16}]
    set port [expr {$bit / $field}]
    set index [expr {$port / 2}]
    if {$index < $settings(columns)} {
        set pair [lindex $pairs [expr {$index + $settings(columns)}]]
        set offset [expr {$bus eq "egr_valid" ? 0 : 1 + $bit % $field}]
        set pin [format "feed_north_out\[%d\]" [expr {273 * ($port % 2) + $offset}]]
    } else {
        set pair [lindex $pairs $index]
        set pin [format "%s\[%d\]" $bus [expr {($port % 2) * $field + $bit % $field}]]
    }
    list $pair [$pair findITerm $pin]
}

# Put the ports of buses onto one edge, each under or over its partition pin
# A port whose wire runs to the band of the partition beside its edge stands on M7, on the band pin's track, and
# the rest on M5. Each port takes the free track nearest its partition pin, so that its wire runs straight. A
# track beside a strap of the grid is not free: the strap starts at the die edge, and a pin there would have to
# leave along another layer.
proc tracks_of {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set xs [$grid getGridX]
    set origin [microns [lindex $xs 0]]
    list $origin [expr {[microns [lindex $xs 1]] - $origin}]
}

proc beside_strap {layer x} {
    global settings
    set key [string tolower $layer]
    set width $settings(${key}_width)
    set pitch $settings(${key}_pitch)
    set keep [expr {$width / 2 + $settings(strap_clearance)}]
    foreach centre [list $settings(${key}_offset) [expr {$settings(${key}_offset) + $width + $settings(${key}_spacing)}]] {
        set distance [expr {fmod($x - $centre, $pitch)}]
        if {$distance < 0} {
            set distance [expr {$distance + $pitch}]
        }
        if {$distance < $keep || $pitch - $distance < $keep} {
            return 1
        }
    }
    return 0
}

proc place_row {entries layer y} {
    lassign [tracks_of $layer] origin track
    set taken [dict create]
    set largest 0.0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry x name
        set best [expr {round(($x - $origin) / $track)}]
        for {set step 0} {$step < 1000} {incr step} {
            set index [expr {$best + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            if {![dict exists $taken $index] && ![beside_strap $layer [expr {$origin + $index * $track}]]} break
        }
        dict set taken $index 1
        set at [expr {$origin + $index * $track}]
        set largest [expr {max($largest, abs($at - $x))}]
        place_pin -pin_name $name -layer $layer -location [list $at $y] -force_to_die_boundary
    }
    return $largest
}

proc place_under_partitions {buses edge} {
    global settings die_top
    set y [expr {$edge eq "south" ? 0 : $die_top}]
    set near {}
    set far {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(\w+)\[} $name -> bus] || $bus ni $buses} continue
        lassign [partition_pin $name] pair iterm
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[string match feed_* [[$iterm getMTerm] getName]] && ![string match egr_* $name]} {
            lappend far [list $x $name]
        } else {
            lappend near [list $x $name]
        }
    }
    set near_offset [place_row $near $settings(pin_layer_vertical) $y]
    set far_offset [place_row $far $settings(pin_layer_far) $y]
    puts [format "pins: %s edge, %d pins at partition edges on %s and %d at the bands on %s, at most %.2f and %.2f um\
        beside their partition pins" $edge [llength $near] $settings(pin_layer_vertical) [llength $far] \
        $settings(pin_layer_far) $near_offset $far_offset]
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
