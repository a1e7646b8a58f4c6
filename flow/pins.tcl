# Pins by edge and interface

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 1_floorplan.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]

# Bits of a bus that belong to one port, low bit first; a bus holds both ports' bits
proc port_bits {bus port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[scan [$bterm getName] "$bus\[%d\]" index] == 1} {
            lappend bits $index
        }
    }
    set bits [lsort -integer $bits]
    set width [expr {[llength $bits] / 2}]
    lmap index [lrange $bits [expr {$port * $width}] [expr {($port + 1) * $width - 1}]] { format "%s\[%d\]" $bus $index }
}

proc all_bits {bus} {
    concat [port_bits $bus 0] [port_bits $bus 1]
}

# Put a row of pins on the south or north edge from x on, every few tracks of the first layer.
# With two layers the pins alternate between them, each on its own tracks, to double the pins per micron.
proc place_row {names edge x {layers {}}} {
    global settings die_top
    if {![llength $layers]} {
        set layers [list $settings(pin_layer_vertical)]
    }
    set pitch [expr {$settings(pin_tracks) * 0.048 / [llength $layers]}]
    set y [expr {$edge eq "south" ? 0 : $die_top}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        set xs [$grid getGridX]
        set origin [microns [lindex $xs 0]]
        set step [expr {[microns [lindex $xs 1]] - $origin}]
        set track [expr {int(ceil(($x + $index * $pitch - $origin) / $step - 1e-6))}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$origin + $track * $step}] $y] \
            -force_to_die_boundary
        incr index
    }
    return [expr {$x + $index * $pitch}]
}

# Width of a row of pins
proc row_width {names {layers 1}} {
    global settings
    expr {[llength $names] * $settings(pin_tracks) * 0.048 / $layers}
}

proc place_centred {names edge centre} {
    place_row $names $edge [expr {$centre - [row_width $names] / 2}]
}

# Channels between the bank columns
set banks [macros_of $settings(bank_master)]
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set west_channel [expr {([lindex [box_of [lindex $banks 0]] 2] + [lindex [box_of [lindex $banks 3]] 0]) / 2}]
set east_channel [expr {([lindex [box_of [lindex $banks 7]] 2] + [lindex [box_of [lindex $banks 4]] 0]) / 2}]

# Ports of the register bus with one prefix, in the order of their names
proc register_bus {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match ${prefix}_* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# South edge: in each channel the ingress and credits of its port, then toward the middle the register bus,
# its requests beside port 0 and its responses beside port 1. Pins under banks 3 and 7 would have to run along the core margin to reach
# their logic in the channels, which overflows there. Reset and scan share the rows, two chains a side.
set layers $settings(pin_layers_south)
set extra(0) [list rst_n scan_en scan_mode {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}]
set extra(1) [list {scan_in[2]} {scan_in[3]} {scan_out[2]} {scan_out[3]}]
foreach port {0 1} centre [list $west_channel $east_channel] {
    set ingress [concat [port_bits ing_valid $port] [port_bits ing_flit $port] [port_bits ing_ready $port] \
        [port_bits crd_valid $port] [port_bits crd_vl $port]]
    set control [concat [register_bus [lindex {cfg sts} $port]] $extra($port)]
    set row [expr {$port == 0 ? [concat $ingress $control] : [concat $control $ingress]}]
    set start [expr {$centre - [row_width $row [llength $layers]] / 2}]
    place_row $row south $start $layers
    puts [format "pins: ingress %d, %d pins, and register bus, reset and scan, %d pins, about x %.1f on %s" \
        $port [llength $ingress] [llength $control] $centre [join $layers " and "]]
}

# Egress of each port, north edge above its channel, with queue status and grants toward the middle
foreach port {0 1} centre [list $west_channel $east_channel] {
    set egress [concat [port_bits egr_valid $port] [port_bits egr_flit $port]]
    set queues [concat [port_bits qs_nonempty $port] [port_bits gnt_valid $port] [port_bits gnt_queue $port] \
        [port_bits gnt_ready $port]]
    set start [expr {$centre - [row_width $egress] / 2}]
    if {$port == 0} {
        set end [place_row $egress north $start]
        place_row $queues north $end
    } else {
        place_row $queues north [expr {$start - [row_width $queues]}]
        place_row $egress north $start
    }
    puts [format "pins: egress %d, %d pins about x %.1f, queue status and grants %d pins" \
        $port [llength $egress] $centre [llength $queues]]
}

# Clock at mid-height of the west edge, in the gap between banks 1 and 2
set gap_bottom [lindex [box_of [lindex $banks 1]] 3]
set gap_top [lindex [box_of [lindex $banks 2]] 1]
set clock_y [expr {($gap_bottom + $gap_top) / 2}]
place_pin -pin_name clk -layer $settings(pin_layer_horizontal) -location [list 0 $clock_y] -force_to_die_boundary
puts [format "pins: clk at y %.2f, core middle %.2f" $clock_y [expr {$die_top / 2}]]

# Every port must have its place
set missing [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}

write_stage 2_pins
