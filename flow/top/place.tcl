# Global placement of the top with timing repair at the slow corner

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 4_scan.odb]
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)

# Place once without timing, for the order of the scan chains
global_placement -density $settings(density) -random_seed $settings(seed)

# Stitch the chains in bands across the die, each band in turn from the other side
# Each clock tree gets chains of its own, so that no chain steps between the core tree and the AXI4-Lite tree,
# whose arrivals differ by the whole divider branch in shift. Chains go to the trees in turn, each to the tree
# with the longest chains so far, and the top's chains stay shorter than a partition's.
set trees [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend trees [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set chains $settings(scan_chains)
if {[dict size $trees] > $chains} {
    error "place: [dict size $trees] clock trees for $chains scan chains"
}
set shares [dict map {tree flops} $trees { expr 1 }]
for {set chain [dict size $trees]} {$chain < $chains} {incr chain} {
    set lengths [lmap {tree share} $shares { list $tree [expr {double([llength [dict get $trees $tree]]) / $share}] }]
    set longest [lindex [lsort -real -decreasing -index 1 $lengths] 0 0]
    dict incr shares $longest
}
set groups {}
dict for {tree flops} $trees {
    set flops [chain_order $flops]
    set share [dict get $shares $tree]
    set start 0
    for {set part 0} {$part < $share} {incr part} {
        set length [expr {[llength $flops] / $share + ($part < [llength $flops] % $share)}]
        lappend groups [list $tree [lrange $flops $start [expr {$start + $length - 1}]]]
        incr start $length
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $groups $chain] tree members
    stitch_chain $chain $members
    puts "place: scan chain $chain holds [llength $members] flops on $tree"
}

# Remove tie cells and buffers that drive nothing now
remove_unloaded

# Buffer every port but the clock
set before [logic_cells]
buffer_ports -inputs -outputs -buffer_cell $settings(port_buffer)

# Buffer the scan outputs too, which the step above leaves out while their gates hold them constant
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} continue
    insert_buffer -buffer_cell $settings(port_buffer) -net [get_nets [$net getName]] \
        -buffer_name scan_out_buffer -net_name scan_out_buffered
}
puts "place: [logic_cells] cells with port buffers, [expr {[logic_cells] - $before}] of them at the ports"

# Put each port buffer at its pin and hold it there through the next placement
# Left to the placer, the buffers of the far partition row are drawn over the near one and land sideways in
# the strip, whose wires then run along it.
set die [$block getDieArea]
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin]), [$die xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$die yMin]), [$die yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend held $inst
}
puts "place: [llength $held] port buffers held at their pins"

# Crossings run through the band of the partition that they cross, as two M7 segments with its feedthrough
# between them. The north row's ingress and the south row's grants start at a strong strip driver, the port
# buffer, and every other segment at a partition's own strong buffer or feedthrough. No other cell may stand on a
# segment, so repair keeps off them. The inputs of the south row's unused feedthroughs each get a tie cell of
# their own in the south strip, under the pin, since a shared one would run along the strip to every band.
set segments {}
set spare_ties {}
set strip_drivers {}
set drivers 0
set ties 0
set strip_y [expr {[lindex [dict get [strips] south] 3] / 2}]
set tie_master [[ord::get_db] findMaster $settings(tie_low)]
foreach pair [partitions] {
    foreach term [$pair getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![string match feed_* [[$term getMTerm] getName]]} continue
        if {[$term isInputSignal]} {
            set driver [driver_of $net]
            if {$driver eq {}} {
                error "place: [$pair getName]/[[$term getMTerm] getName] has no driver"
            }
            set master [[$driver getMaster] getName]
            if {[string match TIE* $master]} {
                # Name them without brackets, which the parasitics would read as a bus bit
                set label [regsub -all {[][]} [$pair getName]_[[$term getMTerm] getName] _]
                set tie [odb::dbInst_create $block $tie_master tie_$label]
                set tied [odb::dbNet_create $block tied_$label]
                $term disconnect
                $term connect $tied
                [$tie findITerm L] connect $tied
                set box [$term getBBox]
                lappend spare_ties [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $tie]
                lappend segments $tied
                incr ties
                continue
            }
            if {[string match BUF* $master] && [llength [$net getITerms]] == 2} {
                $driver swapMaster [[ord::get_db] findMaster $settings(crossing_driver)]
                lappend strip_drivers [list $driver $pair]
                incr drivers
            }
        }
        lappend segments $net
    }
}
foreach net [lsort -unique $segments] {
    $net setDoNotTouch 1
}

# Fix the spare inputs' tie cells in the south strip under their pins, spread over a few rows and clear of the
# taps; legalization would otherwise draw them toward the bands, into the west strip
set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings(tap_master)} {
        lappend taps [box_of $inst]
    }
}
set rows [lsort -unique -real [lmap row [$block getRows] { expr {[microns [[$row getBBox] yMin]] < $strip_y - 1.5 || [microns [[$row getBBox] yMin]] > $strip_y + 1.5 ? [continue] : [microns [[$row getBBox] yMin]]} }]]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [microns [[$row getBBox] yMin]] [$row getOrient]
}
set index 0
foreach entry [lsort -real -index 0 $spare_ties] {
    lassign $entry x tie
    set y [lindex $rows [expr {$index % [llength $rows]}]]
    set width [microns [[$tie getMaster] getWidth]]
    set x [expr {floor(($x - $width / 2) / $site) * $site}]
    foreach tap $taps {
        lassign $tap tx0 ty0 tx1 ty1
        if {abs($ty0 - $y) < 1e-3 && $x < $tx1 && $tx0 < $x + $width} {
            set x [expr {ceil($tx1 / $site - 1e-6) * $site}]
        }
    }
    $tie setOrient [dict get $orients $y]
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus FIRM
    incr index
}
set orphans 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set out [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] == 1} {
        odb::dbInst_destroy $inst
        incr orphans
    }
}
puts "place: [llength [lsort -unique $segments]] crossing segments, $drivers strip drivers, $ties tie cells at the bands' spare inputs, $orphans shared tie cells removed"

# Move each strip driver of the north row's ingress from its port's pin to the top of the south strip, under
# its pin's x. At the pin on the die's edge its segment began 12 um further off and climbed the strip on M5,
# and 403 band inputs of the south row read over 120 ps in edge-cuts-2, against 199 in release-10, whose
# placement had drawn the drivers halfway up the strip. Neighbours in x take two depths in turn, since at one
# depth the drivers filled a few rows and the top's IR drop peaked among them in release-11. The grants'
# drivers stay at their pins in the north strip, where moved ones crowded the egress clock taps.
set moved 0
set below {}
foreach entry $strip_drivers {
    lassign $entry driver pair
    lassign [box_of $pair] px0 py0 px1 py1
    lassign [$driver getLocation] x y
    if {[microns $y] >= $py0} continue
    lappend below [list $driver $x $py0]
}
foreach entry [lsort -integer -index 1 $below] {
    lassign $entry driver x py0
    set depth [lindex $settings(strip_driver_depths) [expr {$moved % [llength $settings(strip_driver_depths)]}]]
    $driver setLocation $x [dbu [expr {$py0 - $depth}]]
    incr moved
}
puts "place: $moved of [llength $strip_drivers] strip drivers moved to the top of the south strip"

# Put each register bus relay under its partition's register bus pins, requests under cfg_* and responses under
# sts_*, and hold it there through the next placement
set relay_cells [relay_cells]
set relays 0
foreach pair [partitions] {
    lassign [box_of $pair] px0 py0
    set y [expr {$py0 - $settings(halo) - 0.54}]
    set places [dict create]
    foreach term [$pair getITerms] {
        if {![regexp {^(cfg|sts)_} [[$term getMTerm] getName] -> side] || [$term getNet] eq "NULL"} continue
        set box [$term getBBox]
        dict lappend places $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach other [[$term getNet] getITerms] {
            set inst [$other getInst]
            if {[dict exists $relay_cells [$inst getName]]} {
                dict set sides [$inst getName] $side
            }
        }
    }
    regexp {(\d+)$} [$pair getName] -> index
    dict for {name inst} $relay_cells {
        if {[string match u_relay$index.* $name]} {
            set side [expr {[regexp {\.(done|error|rdata)} $name] ? "sts" : "cfg"}]
        } elseif {[info exists sides] && [dict exists $sides $name] && ![string match u_relay* $name]} {
            set side [dict get $sides $name]
        } else {
            continue
        }
        set xs [dict get $places $side]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        lappend held $inst
        incr relays
    }
    unset -nocomplain sides
}
puts "place: $relays relay cells held beside their partitions"

detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}

# Place again with the port buffers, then release the regions: their members have landed, and the
# buffers on the long wires out of a region must be free to stand anywhere along them.
global_placement -density $settings(density) -random_seed $settings(seed) -skip_initial_place
foreach inst $held {
    $inst setPlacementStatus PLACED
}

foreach group [$block getGroups] {
    set region [$group getRegion]
    puts "place: region [$group getName] released with [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Repeat the long wires in the vertical channels
# No cell can stand over a partition, so a wire whose driver and loads lie in different columns gets one
# repeater in each channel that it crosses, and its spans cross the partitions on the free M6 tracks. The
# wires of each row of partitions are spread over its height in the order of their ends, since these
# gather near the pins' rows. Left to repair, the buffers follow the south strip and the middle channel,
# which then overflow. The repeaters are kept out of repair, which would else rebuild them along the strips.
set pairs [partitions]
set channels {}
set bounds [list [lindex [box_of [lindex $pairs 0]] 0]]
for {set column 1} {$column < $settings(columns)} {incr column} {
    lassign [box_of [lindex $pairs [expr {$column - 1}]]] - - west_edge
    lassign [box_of [lindex $pairs $column]] east_edge
    lappend channels [expr {($west_edge + $east_edge) / 2}]
    lappend bounds [expr {($west_edge + $east_edge) / 2}]
}
set middle_y [expr {([lindex [dict get [strips] middle] 1] + [lindex [dict get [strips] middle] 3]) / 2}]

# Column of a cell: -1 in the west strip, else that of the partition beside it
proc column_of {inst} {
    global bounds
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set column -1
    foreach bound $bounds {
        if {$x < $bound} break
        incr column
    }
    return $column
}

set wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
    set driver {}
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {$driver eq {} || ![llength $loads]} continue
    set from [column_of [$driver getInst]]
    set to {}
    set y [expr {[lindex [box_of [$driver getInst]] 1]}]
    foreach load $loads {
        lappend to [column_of [$load getInst]]
        set y [expr {$y + [lindex [box_of [$load getInst]] 1]}]
    }
    set to [lsort -unique $to]
    if {[llength $to] != 1 || $to == $from} continue
    set y [expr {$y / (1 + [llength $loads])}]
    set row [expr {$y < $middle_y ? 0 : 1}]
    set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]

    # Note the heights of a wire that crosses a channel to a port buffer in the west strip
    set heights {}
    if {$to == -1 && $from > 0 && [llength $loads] == 1} {
        set port_buffer [[lindex $loads 0] getInst]
        set output [[$port_buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]]} {
            lassign [box_of $port_buffer] - port_y0 - port_y1
            lassign [box_of $driver] - pin_y0 - pin_y1
            set heights [list [expr {($port_y0 + $port_y1) / 2}] [expr {($pin_y0 + $pin_y1) / 2}]]
        }
    }
    dict lappend wires $row [list $y $from $to $pins $heights]
}

# A wire to a port buffer in the west strip, such as a partition's scan output, crosses every partition near
# the port's height, so that its last span runs straight over the west column. It climbs to that height in the
# channel next to its driver, from a repeater level with the driver's pin. Spread by rank like the others, the
# last span ran up to 170 um diagonally across the west column to the weak port buffer, to 333 ps of slew.
# The crossings are spread around the ports' middle, since the ports stand 0.384 um apart and a partition
# leaves the top one M6 track in 0.768 um: 24 wires at the ports' own heights zigzagged between tracks.
set port_heights {}
dict for {row entries} $wires {
    foreach entry $entries {
        if {[llength [lindex $entry 4]]} {
            lappend port_heights [lindex $entry 4 0]
        }
    }
}
set port_heights [lsort -real $port_heights]
set crossing_heights [dict create]
set index 0
foreach port_y $port_heights {
    set middle [expr {([lindex $port_heights 0] + [lindex $port_heights end]) / 2}]
    set offset [expr {($index - ([llength $port_heights] - 1) / 2.0) * $settings(port_wire_pitch)}]
    dict set crossing_heights $port_y [expr {$middle + $offset}]
    incr index
}

set repeaters 0
set repeated 0
set kept {}
dict for {row entries} $wires {
    lassign [box_of [lindex $pairs [expr {$row * $settings(columns)}]]] - row_y0 - row_y1
    set low [expr {$row_y0 + $settings(halo)}]
    set step [expr {($row_y1 - $row_y0 - 2 * $settings(halo)) / [llength $entries]}]
    set rank 0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry - from to pins heights
        set y [expr {$low + ($rank + 0.5) * $step}]
        if {$from < $to} {
            set crossed [lreverse [lrange $channels [expr {max($from, 0)}] [expr {$to - 1}]]]
        } else {
            set crossed [lrange $channels [expr {max($to, 0)}] [expr {$from - 1}]]
        }
        set places [lmap x $crossed { list $x $y }]

        # Climb in the driver's channel with a repeater every climb_span um at most
        if {[llength $heights]} {
            lassign $heights port_y pin_y
            set y [dict get $crossing_heights $port_y]
            set places [lmap x $crossed { list $x $y }]
            set climb [expr {$pin_y - $y}]
            set pieces [expr {max(1, int(ceil(abs($climb) / $settings(climb_span))))}]
            for {set piece 1} {$piece <= $pieces} {incr piece} {
                lappend places [list [lindex $crossed end] [expr {$y + $climb * $piece / $pieces}]]
            }
        }
        foreach place $places {
            set buffer [insert_buffer -buffer_cell $settings(repeater) -load_pins $pins -location $place \
                -buffer_name repeater -net_name repeated]
            lappend kept $buffer
            set pins [get_pins [get_name $buffer]/A]
            incr repeaters
        }
        incr repeated
        incr rank
    }
}
set_dont_touch $kept
puts "place: $repeaters repeaters in the channels on $repeated wires, [llength $port_heights] of them to west ports"

# Repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement -verbose
global_connect

# Egress retiming flops in the north strip, register flops in the west strip
set strips [strips]
foreach {prefixes strip} {{u_egress.} north {u_regs. u_reset. u_clkdiv.} west} {
    lassign [dict get $strips $strip] sx0 sy0 sx1 sy1
    set inside 0
    set outside 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        set member 0
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set member 1
            }
        }
        if {!$member} continue
        lassign [box_of $inst] ix0 iy0 ix1 iy1
        if {$ix0 >= $sx0 && $ix1 <= $sx1 && $iy0 >= $sy0 && $iy1 <= $sy1} {
            incr inside
        } else {
            incr outside
        }
    }
    puts "place: $strip strip holds $inside of its flops, $outside stand outside it"
}

# Figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
puts "place: [logic_cells] cells after repair"
write_verilog [file join $::env(BUILD_DIR) 5_place.v]
write_stage 5_place
