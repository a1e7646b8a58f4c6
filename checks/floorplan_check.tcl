# Floorplan and scan check of the placed partition
# CASE names an edit of the loaded design, for a test that must fail.

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db [file join $::env(BUILD_DIR) 5_place.odb]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "floorplan_check: case $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "floorplan_check: ok   $message"
    } else {
        puts "floorplan_check: FAIL $message"
        incr failures
    }
}

proc near {a b} {
    expr {abs($a - $b) < 0.01}
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] cx0 cy0 cx1 cy1
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Utilization at placement: cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / (($cx1 - $cx0) * ($cy1 - $cy0))}]
check {abs($utilization - $settings(utilization)) <= 0.02} \
    [format "utilization %.3f against %.2f +- 0.02" $utilization $settings(utilization)]
check {[near [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]} [format "core %.2f x %.2f um is square" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]

# Macro places and orientations
set banks [macros_of $settings(bank_master)]
set links [macros_of $settings(link_master)]
check {[llength $banks] == $settings(banks) && [llength $links] == $settings(links)} \
    "[llength $banks] banks and [llength $links] link RAMs"
foreach index {0 1 2} {
    set bank [lindex $banks $index]
    check {[$bank getOrient] eq "MY" && [near [lindex [box_of $bank] 0] $cx0]} "bank $index on the west edge, MY"
}
foreach index {4 5 6} {
    set bank [lindex $banks $index]
    check {[$bank getOrient] eq "R0" && [near [lindex [box_of $bank] 2] $cx1]} "bank $index on the east edge, R0"
}
set middle [expr {($cx0 + $cx1) / 2}]
check {[[lindex $banks 3] getOrient] eq "R0" && [near [lindex [box_of [lindex $banks 3]] 2] $middle]} "bank 3 in the middle, R0"
check {[[lindex $banks 7] getOrient] eq "MY" && [near [lindex [box_of [lindex $banks 7]] 0] $middle]} "bank 7 in the middle, MY"
foreach index {0 3 4 7} {
    check {[near [lindex [box_of [lindex $banks $index]] 1] $cy0]} "bank $index flush with the south edge"
}
set column [list [lindex [box_of [lindex $banks 3]] 0] [lindex [box_of [lindex $banks 7]] 2]]
foreach index {0 1 2 3} orient {MY MY R0 R0} {
    lassign [box_of [lindex $links $index]] x0 y0 x1 y1
    check {[[lindex $links $index] getOrient] eq $orient && $x0 >= [lindex $column 0] - 0.01 && $x1 <= [lindex $column 1] + 0.01} \
        "link RAM $index in the centre column, $orient"
}

# Keep-outs: a blockage over each macro's halo, no rows and no cells in it
set halo $settings(halo)
set blockages [lmap blockage [$block getBlockages] { box_of $blockage }]
foreach inst [concat $banks $links] {
    lassign [box_of $inst] x0 y0 x1 y1
    set want [list [expr {max($cx0, $x0 - $halo)}] [expr {max($cy0, $y0 - $halo)}] \
        [expr {min($cx1, $x1 + $halo)}] [expr {min($cy1, $y1 + $halo)}]]
    set covered 0
    foreach have $blockages {
        if {[lindex $have 0] <= [lindex $want 0] + 0.01 && [lindex $have 1] <= [lindex $want 1] + 0.01 &&
            [lindex $have 2] >= [lindex $want 2] - 0.01 && [lindex $have 3] >= [lindex $want 3] - 0.01} {
            set covered 1
        }
    }
    set halo_box($inst) $want
    if {!$covered} {
        check 0 "keep-out over the halo of [$inst getName]"
    }
}
check {[llength $blockages] >= [llength $banks] + [llength $links]} "[llength $blockages] keep-outs over [expr {[llength $banks] + [llength $links]}] macros"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro [concat $banks $links] {
        lassign $halo_box($macro) h0 k0 h1 k1
        if {$x0 < $h1 - 0.01 && $h0 < $x1 - 0.01 && $y0 < $k1 - 0.01 && $k0 < $y1 - 0.01} {
            incr intruders
        }
    }
}
check {$intruders == 0} "$intruders cells inside macro halos"

# Pin sides by interface
proc side_of {bterm} {
    global die_width die_height
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            if {$y0 < 0.01} {
                lappend sides south
            } elseif {$y1 > $die_height - 0.01} {
                lappend sides north
            } elseif {$x0 < 0.01} {
                lappend sides west
            } elseif {$x1 > $die_width - 0.01} {
                lappend sides east
            } else {
                lappend sides inside
            }
        }
    }
    lsort -unique $sides
}
set sides {
    ing_ south crd_ south cfg_ south sts_ south rst_n south scan_ south
    egr_ north qs_ north gnt_ north clk west feed_ inside
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {prefix side} $sides {
        if {[string first $prefix $name] == 0} {
            set want $side
            break
        }
    }
    incr counted
    if {[side_of $bterm] ne $want} {
        lappend misplaced "$name on [side_of $bterm]"
    }
}
check {[llength $misplaced] == 0} "$counted signal pins on their edges [lrange $misplaced 0 3]"
set clock_y [lindex [box_of [lindex [[$block findBTerm clk] getBPins] 0]] 1]
check {$clock_y > [lindex [box_of [lindex $banks 1]] 3] && $clock_y < [lindex [box_of [lindex $banks 2]] 1]} \
    [format "clk at y %.2f between banks 1 and 2" $clock_y]

# Ingress and egress of port 0 on the west half, of port 1 on the east half
foreach {bus half} {ing_flit 0 egr_flit 0} {
    foreach index {0 543} port {0 1} {
        set x [lindex [box_of [lindex [[$block findBTerm "$bus\[$index\]"] getBPins] 0]] 0]
        check {($port == 0) == ($x < $middle)} [format "%s\[%d\] of port %d at x %.1f" $bus $index $port $x]
    }
}

# Crossing tracks: the M7 track of every crossing pin, which the top reaches on M7. The ingress, credit, egress
# and grant pins stand on four disjoint sets of tracks, each feedthrough's input on its source's track and its
# output on its sink's, and none in the window round a top strap.
source [file join [file dirname [info script]] .. flow top_m7.tcl]
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
set m7_origin [microns [lindex [$m7_grid getGridX] 0]]
set m7_step [expr {[microns [lindex [$m7_grid getGridX] 1]] - $m7_origin}]
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return {}
    }
    lassign [box_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc track_of {name} {
    global m7_origin m7_step
    set centre [pin_centre $name]
    if {$centre eq {}} {
        return {}
    }
    expr {round(([lindex $centre 0] - $m7_origin) / $m7_step)}
}
proc bits {bus first count} {
    set names {}
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend names "$bus\[$index\]"
    }
    return $names
}
foreach port {0 1} {
    set order(ingress,$port) [concat [bits ing_valid $port 1] [bits ing_flit [expr {272 * $port}] 272]]
    set order(credit,$port) [concat [bits ing_ready $port 1] [bits crd_valid $port 1] [bits crd_vl [expr {2 * $port}] 2]]
    set order(egress,$port) [concat [bits egr_valid $port 1] [bits egr_flit [expr {272 * $port}] 272] \
        [bits qs_nonempty [expr {32 * $port}] 32] [bits gnt_ready $port 1]]
    set order(grant,$port) [concat [bits gnt_valid $port 1] [bits gnt_queue [expr {5 * $port}] 5]]
}
set owner [dict create]
set clashes {}
set off_track {}
set missing {}
foreach set_name {ingress credit egress grant} {
    foreach port {0 1} {
        foreach name $order($set_name,$port) {
            set track [track_of $name]
            if {$track eq {}} {
                lappend missing $name
                continue
            }
            set x [lindex [pin_centre $name] 0]
            if {abs($x - ($m7_origin + $track * $m7_step)) > 0.024 + 1e-6} {
                lappend off_track $name
            }
            if {[dict exists $owner $track]} {
                lappend clashes "$name and [dict get $owner $track]"
            } else {
                dict set owner $track $name
            }
            dict set set_of $name $set_name
        }
    }
}
check {[llength $missing] == 0} "[dict size $owner] crossing pins on the edges [lrange $missing 0 3]"
check {[llength $clashes] == 0} "ingress, credit, egress and grant pins on disjoint M7 tracks [lrange $clashes 0 2]"
check {[llength $off_track] == 0} "edge pins within 0.024 um of their M7 track [lrange $off_track 0 3]"

# Feedthrough pins by the rule of the band
set wrong {}
set band {}
foreach port {0 1} {
    for {set k 0} {$k < 273} {incr k} {
        set bit [expr {273 * $port + $k}]
        lappend band [list "feed_north_in\[$bit\]" [lindex $order(egress,$port) $k]] \
            [list "feed_north_out\[$bit\]" [lindex $order(ingress,$port) $k]]
    }
    for {set q 0} {$q < 33} {incr q} {
        set bit [expr {546 + 33 * $port + $q}]
        lappend band [list "feed_north_in\[$bit\]" [lindex $order(egress,$port) [expr {273 + $q}]]] \
            [list "feed_north_out\[$bit\]" {}]
    }
    for {set j 0} {$j < 6} {incr j} {
        set bit [expr {6 * $port + $j}]
        lappend band [list "feed_south_in\[$bit\]" [expr {$j < 4 ? [lindex $order(credit,$port) $j] : {}}]] \
            [list "feed_south_out\[$bit\]" [lindex $order(grant,$port) $j]]
    }
}
set band_tracks [dict create]
set band_layers {}
foreach entry $band {
    lassign $entry name partner
    set track [track_of $name]
    if {$track eq {}} {
        lappend wrong "$name has no pin"
        continue
    }
    lappend band_layers [lindex [pin_centre $name] 2]
    set x [lindex [pin_centre $name] 0]
    if {abs($x - ($m7_origin + $track * $m7_step)) > 1e-3} {
        lappend wrong "$name off its M7 track"
    }
    if {$partner ne {}} {
        if {$track != [track_of $partner]} {
            lappend wrong "$name not on the track of $partner"
        }
    } elseif {[dict exists $owner $track]} {
        lappend wrong "$name on the track of [dict get $owner $track]"
    }
    if {[dict exists $band_tracks $track]} {
        lappend wrong "$name on the track of [dict get $band_tracks $track]"
    }
    dict set band_tracks $track $name
}
check {[llength $wrong] == 0} "[llength $band] band pins on the tracks of their sources and sinks, or free ones [lrange $wrong 0 2]"
check {[lsort -unique $band_layers] eq $settings(pin_layer_band)} "band pins on [lsort -unique $band_layers]"

# Straps of the top: no pin that the top reaches on M7 within the window round one
set under {}
foreach track [concat [dict keys $owner] [dict keys $band_tracks]] {
    set x [expr {$m7_origin + $track * $m7_step}]
    foreach centre $top_m7(centres) {
        set distance [expr {fmod($x - $centre, $top_m7(pitch))}]
        if {$distance < 0} {
            set distance [expr {$distance + $top_m7(pitch)}]
        }
        if {min($distance, $top_m7(pitch) - $distance) < $top_m7(window) / 2} {
            lappend under [format %.3f $x]
        }
    }
}
check {[llength $under] == 0} "pins reached on M7 clear of the top's strap windows [lrange $under 0 3]"

# Band pins clear of the supply straps, on the partition's own M6 tracks
set supply {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend supply [box_of $box]
            }
        }
    }
}
set touching {}
set free_track {}
foreach entry $band {
    set name [lindex $entry 0]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} continue
    lassign [box_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
    foreach strap $supply {
        lassign $strap s0 t0 s1 t1
        if {$x0 < $s1 && $s0 < $x1 && $y0 < $t1 + 0.032 && $t0 < $y1 + 0.032} {
            lappend touching $name
            break
        }
    }
    set slot [expr {round(((($y0 + $y1) / 2) - $settings(m6_offset)) / $settings(m6_pitch))}]
    if {$slot % 3 == 2} {
        lappend free_track $name
    }
}
check {[llength $touching] == 0} "band pins clear of the M6 supply straps [lrange $touching 0 3]"
check {[llength $free_track] == 0} "band pins off the top's free M6 tracks [lrange $free_track 0 3]"

# Feedthrough cells: fixed in the band between their pins, with nothing else on their nets; crossing outputs
# driven by strong buffers
set loose {}
set crowded {}
set far {}
foreach entry $band {
    set name [lindex $entry 0]
    if {![regexp {^feed_(north|south)_in(\[\d+\])$} $name -> direction bit]} continue
    set bterm [$block findBTerm $name]
    set cells [[$bterm getNet] getITerms]
    set out_net [[$block findBTerm feed_${direction}_out$bit] getNet]
    if {[llength $cells] != 1 || [llength [$out_net getITerms]] != 1} {
        lappend crowded $name
        continue
    }
    set cell [[lindex $cells 0] getInst]
    if {[[$cell getMaster] getName] ne $settings(feed_cell) || [[[lindex [$out_net getITerms] 0] getInst] getName] ne [$cell getName]} {
        lappend crowded $name
        continue
    }
    if {[$cell getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$cell getName]
    }
    lassign [box_of $cell] cx0 cy0 cx1 cy1
    set xs [list [lindex [pin_centre $name] 0] [lindex [pin_centre feed_${direction}_out$bit] 0]]
    set ys [list [lindex [pin_centre $name] 1] [lindex [pin_centre feed_${direction}_out$bit] 1]]
    if {$cx1 < [tcl::mathfunc::min {*}$xs] - 5 || $cx0 > [tcl::mathfunc::max {*}$xs] + 5 ||
        abs(($cy0 + $cy1) / 2 - [tcl::mathfunc::min {*}$ys]) > 5} {
        lappend far [$cell getName]
    }
}
check {[llength $crowded] == 0} "every feedthrough net holds its port and its feedthrough cell alone [lrange $crowded 0 2]"
check {[llength $loose] == 0} "feedthrough cells fixed [lrange $loose 0 2]"
check {[llength $far] == 0} "feedthrough cells in the band between their pins [lrange $far 0 2]"
set weak {}
foreach bterm [$block getBTerms] {
    if {![regexp $settings(crossing_outputs) [$bterm getName]]} continue
    set drivers {}
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [[[$term getInst] getMaster] getName]
        }
    }
    if {$drivers ne [list $settings(crossing_buffer)]} {
        lappend weak "[$bterm getName] $drivers"
    }
}
check {[llength $weak] == 0} "crossing outputs driven by $settings(crossing_buffer) [lrange $weak 0 2]"

# Scan chains: follow each from its input to its output through buffers, inverters and the gate that
# holds the output low outside test mode; ports come as names
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {BUF|INV|^HB|^AND2} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        check 0 "scan chain $chain has its ports"
        continue
    }
    set net [$in getNet]
    set length 0
    set ended 0
    while {$length <= [llength [$block getInsts]]} {
        set next ""
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port" && $object eq [$out getName]} {
                set ended 1
            } elseif {$kind eq "flop"} {
                set next $object
            }
        }
        if {$ended || $next eq ""} break
        incr length
        set net [[$next findITerm QN] getNet]
    }
    check {$ended} "scan chain $chain runs from scan_in to scan_out through $length flops"
    lappend lengths $length
    incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
check {[llength $lengths] == $settings(scan_chains)} "[llength $lengths] scan chains of $settings(scan_chains)"
check {$chained == $flops} "$chained of $flops scan flops in chains"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "flops per chain: $lengths"

# Routing layers: the partition to M6, the top to M7
proc limit_layer {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp {top_layer\s*=\s*"(\w+)"} $text -> layer
    return $layer
}
set signoff [file join [file dirname [info script]] .. signoff]
check {$settings(max_layer) eq "M6" && [limit_layer $signoff/ibuf_pair.limits.toml] eq "M6"} \
    "partition routes to $settings(max_layer), its limits say [limit_layer $signoff/ibuf_pair.limits.toml]"
check {[limit_layer $signoff/sorgue_ibuf.limits.toml] eq "M7"} "top routes to [limit_layer $signoff/sorgue_ibuf.limits.toml]"
set tech [[ord::get_db] getTech]
set highest 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
    }
}
check {$highest <= [[$tech findLayer M6] getRoutingLevel]} "supply shapes reach routing level $highest, M6 at most"
set power_layers {}
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend power_layers [[$box getTechLayer] getName]
        }
    }
}
check {[lsort -unique $power_layers] eq $settings(power_pin_layer)} "supply pins on [lsort -unique $power_layers]"

if {$failures} {
    puts "floorplan_check: $failures failures"
    exit 1
}
puts "floorplan_check: pass"
