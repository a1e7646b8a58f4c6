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

# M7 tracks that the top may reach a pin on: the partition's own, outside the window round each of the top's
# straps, from x0 to x1 in the order given
source [file join [file dirname [info script]] top_m7.tcl]
proc track_origin {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set xs [$grid getGridX]
    list [microns [lindex $xs 0]] [expr {[microns [lindex $xs 1]] - [microns [lindex $xs 0]]}]
}

proc off_straps {x} {
    global top_m7
    foreach centre $top_m7(centres) {
        set distance [expr {fmod($x - $centre, $top_m7(pitch))}]
        if {$distance < 0} {
            set distance [expr {$distance + $top_m7(pitch)}]
        }
        if {min($distance, $top_m7(pitch) - $distance) < $top_m7(window) / 2} {
            return 0
        }
    }
    return 1
}

proc m7_tracks {x0 x1} {
    lassign [track_origin M7] origin step
    set tracks {}
    set low [expr {int(ceil((min($x0, $x1) - $origin) / $step - 1e-6))}]
    set high [expr {int(floor((max($x0, $x1) - $origin) / $step + 1e-6))}]
    for {set index $low} {$index <= $high} {incr index} {
        set x [expr {$origin + $index * $step}]
        if {[off_straps $x]} {
            lappend tracks [format %.3f $x]
        }
    }
    expr {$x0 <= $x1 ? $tracks : [lreverse $tracks]}
}

# Crossing buses of one port, in the bit order of the band
proc ingress_set {port} {
    concat [port_bits ing_valid $port] [port_bits ing_flit $port]
}
proc credit_set {port} {
    concat [port_bits ing_ready $port] [port_bits crd_valid $port] [port_bits crd_vl $port]
}
proc egress_set {port} {
    concat [port_bits egr_valid $port] [port_bits egr_flit $port] [port_bits qs_nonempty $port] [port_bits gnt_ready $port]
}
proc grant_set {port} {
    concat [port_bits gnt_valid $port] [port_bits gnt_queue $port]
}

# Put an edge pin on the M5 track nearest its M7 track, long enough to pass under several of the top's M6
# tracks, so that the top's steps from M7 down to neighbouring pins can stand at different heights
proc place_edge {name x edge} {
    global settings die_top
    lassign [track_origin $settings(pin_layer_crossing)] origin step
    set at [expr {$origin + round(($x - $origin) / $step) * $step}]
    place_pin -pin_name $name -layer $settings(pin_layer_crossing) -pin_size [list 0.024 $settings(crossing_pin_length)] \
        -location [list $at [expr {$edge eq "south" ? 0 : $die_top}]] -force_to_die_boundary
}

# Tracks of each port: the south pins can stand only over the datapath channel, since banks 3 and 7 close the
# south edge of the central column, so they take evenly spread tracks there. The north pins take the other
# channel tracks and then the central column toward the middle, and the free tracks of the band follow.
set keep $settings(band_edge_keep)
set middle [expr {([lindex [box_of [lindex $banks 3]] 2] + [lindex [box_of [lindex $banks 7]] 0]) / 2}]
set spans [list \
    [list [expr {[lindex [box_of [lindex $banks 0]] 2] + $keep}] [expr {[lindex [box_of [lindex $banks 3]] 0] - $keep}] \
        [expr {$middle - 0.01}]] \
    [list [expr {[lindex [box_of [lindex $banks 4]] 0] - $keep}] [expr {[lindex [box_of [lindex $banks 7]] 2] + $keep}] \
        [expr {$middle + 0.01}]]]
set band_pins {}
foreach port {0 1} span $spans {
    lassign $span outer inner centre
    set channel [m7_tracks $outer $inner]
    set column [m7_tracks [expr {$inner + ($port ? -1 : 1) * 2 * $keep}] $centre]
    set ingress [ingress_set $port]
    set credit [credit_set $port]
    set south [concat $ingress $credit]
    if {[llength $channel] < [llength $south]} {
        error "pins: port $port has [llength $channel] channel tracks for [llength $south] south pins"
    }

    # Spread the south pins over the channel, and give the north pins the rest in order
    set chosen [dict create]
    set count [llength $south]
    for {set index 0} {$index < $count} {incr index} {
        dict set chosen [expr {int(($index + 0.5) * [llength $channel] / $count)}] 1
    }
    set south_tracks {}
    set rest {}
    foreach x $channel index [lsearch -all $channel *] {
        if {[dict exists $chosen $index]} {
            lappend south_tracks $x
        } else {
            lappend rest $x
        }
    }
    set rest [concat $rest $column]
    set egress [egress_set $port]
    set grant [grant_set $port]
    set north [concat $egress $grant]
    set free_count [expr {33 + 2}]
    if {[llength $rest] < [llength $north] + $free_count} {
        error "pins: port $port has [llength $rest] tracks for [llength $north] north pins and $free_count free ones"
    }
    set north_tracks [lrange $rest 0 [expr {[llength $north] - 1}]]
    set free_tracks [lrange $rest [llength $north] [expr {[llength $north] + $free_count - 1}]]

    # Edge pins
    foreach name $south x $south_tracks {
        place_edge $name $x south
        dict set track_of $name $x
    }
    foreach name $north x $north_tracks {
        place_edge $name $x north
        dict set track_of $name $x
    }

    # Band pins: northward bit 273 p + k from the egress track of bit k to the ingress track of bit k, the
    # status bits to free tracks; southward bit 6 p + j from the credit track of bit j, or a free track for the
    # two bits without one, to the grant track of bit j
    set north_base [expr {273 * $port}]
    foreach name $ingress out_x [lrange $south_tracks 0 272] in_x [lrange $north_tracks 0 272] {
        lappend band_pins [list $in_x "feed_north_in\[$north_base\]"] [list $out_x "feed_north_out\[$north_base\]"]
        incr north_base
    }
    set status_base [expr {546 + 33 * $port}]
    foreach in_x [lrange $north_tracks 273 305] out_x [lrange $free_tracks 0 32] {
        lappend band_pins [list $in_x "feed_north_in\[$status_base\]"] [list $out_x "feed_north_out\[$status_base\]"]
        incr status_base
    }
    set in_xs [concat [lrange $south_tracks 273 276] [lrange $free_tracks 33 34]]
    foreach bit {0 1 2 3 4 5} in_x $in_xs out_x [lrange $north_tracks 306 311] {
        set index [expr {6 * $port + $bit}]
        lappend band_pins [list $in_x "feed_south_in\[$index\]"] [list $out_x "feed_south_out\[$index\]"]
    }
    puts [format "pins: port %d, %d south and %d north crossing pins on %d channel and %d column tracks, %d free" \
        $port [llength $south] [llength $north] [llength $channel] [llength $column] $free_count]
}

# Register bus, reset and scan on the south edge toward the middle of each channel, on their own layer
set extra(0) [list rst_n scan_en scan_mode {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}]
set extra(1) [list {scan_in[2]} {scan_in[3]} {scan_out[2]} {scan_out[3]}]
foreach port {0 1} span $spans {
    lassign $span outer inner
    set control [concat [register_bus [lindex {cfg sts} $port]] $extra($port)]
    set pitch [expr {$settings(pin_tracks) * 0.036}]
    set x [expr {$port ? $inner + 0.2 : $inner - 0.2 - [llength $control] * $pitch}]
    foreach name $control {
        lassign [track_origin $settings(pin_layer_control)] origin step
        set at [expr {$origin + ceil(($x - $origin) / $step - 1e-6) * $step}]
        place_pin -pin_name $name -layer $settings(pin_layer_control) -location [list $at 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts [format "pins: %d register bus, reset and scan pins of port %d on %s" [llength $control] $port $settings(pin_layer_control)]
}

# Band pins on the partition's own M6 tracks across the band's rows, clear of the M6 supply straps; each pin
# takes the next row in the order of x, so that pins of one row stand far apart
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set row_height 0.27
set band_low [expr {$core_bottom + round(([microns [$core yMax]] - $core_bottom) / 2 / $row_height - $settings(band_rows) / 2.0) * $row_height}]
set band_high [expr {$band_low + $settings(band_rows) * $row_height}]
set group [expr {3 * $settings(m6_pitch)}]
set strap_first [expr {ceil($core_bottom / $group) * $group + $settings(m6_offset)}]
set strap_pitch [expr {$settings(m6_pitch_groups) * $group}]
# The lower tracks of the groups come first and the upper ones after, so that pins on neighbouring M7 tracks
# never stand on neighbouring M6 tracks: the top's two V6 cuts onto such pins break the cut spacing.
set lower {}
set upper {}
for {set y [expr {ceil(($band_low - $settings(m6_offset)) / $group) * $group + $settings(m6_offset)}]} {$y < $band_high} {set y [expr {$y + $group}]} {
    if {abs(fmod($y - $strap_first, $strap_pitch)) < 1e-3 || abs(fmod($y - $strap_first, $strap_pitch) - $strap_pitch) < 1e-3} continue
    lappend lower $y
    lappend upper [expr {$y + $settings(m6_pitch)}]
}
set rows [concat $lower $upper]
set m6 [[[ord::get_db] getTech] findLayer $settings(pin_layer_band)]
set half [expr {$settings(band_pin_length) / 2}]
set index 0
foreach entry [lsort -real -index 0 $band_pins] {
    lassign $entry x name
    set y [lindex $rows [expr {$index % [llength $rows]}]]
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m6 [dbu [expr {$x - $half}]] [dbu [expr {$y - 0.016}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + 0.016}]]
    $bpin setPlacementStatus FIRM
    dict set track_of $name $x
    incr index
}
puts [format "pins: %d band pins on M6 in %d rows from y %.3f to %.3f" [llength $band_pins] [llength $rows] [lindex $lower 0] [lindex $upper end]]

# Feedthrough cells in the band's rows, each as near the middle of its two pins as the rows allow, and fixed
proc feed_cell {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $::settings(feed_cell)} {
            return $inst
        }
    }
    error "pins: [$net getName] reaches no feedthrough cell"
}
set feeds {}
set band_middle [expr {($band_low + $band_high) / 2}]
foreach bterm [$block getBTerms] {
    if {![regexp {^feed_(north|south)_in(\[\d+\])$} [$bterm getName] -> direction bit]} continue
    set target [expr {([dict get $track_of [$bterm getName]] + [dict get $track_of feed_${direction}_out$bit]) / 2}]
    lappend feeds [list $target $band_middle [feed_cell [$bterm getNet]]]
}
set moved [place_near [row_space $band_low $band_high] [lsort -real -index 0 $feeds]]
puts [format "pins: %d feedthrough cells fixed in %d rows from y %.2f, at most %.2f um from the middle of their pins" \
    [llength $feeds] $settings(band_rows) $band_low $moved]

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
