# Shared steps of the partition stages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]

# Wire values of the kit
proc wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Free stretches of the rows from y0 to y1, as a dict of row y and {x0 x1 origin} pieces, with every placed cell
# cut out; the origin is that of the row, from which its sites count
proc row_space {y0 y1} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [microns [$box yMin]]
        if {$y < $y0 - 1e-3 || $y >= $y1 - 1e-3} continue
        dict lappend free $y [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box xMin]]]
        dict set ::row_orients $y [$row getOrient]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set iy0 [microns [$box yMin]]
        if {![dict exists $free $iy0]} continue
        set ix0 [microns [$box xMin]]
        set ix1 [microns [$box xMax]]
        set pieces {}
        foreach piece [dict get $free $iy0] {
            lassign $piece a b origin
            if {$ix1 <= $a || $ix0 >= $b} {
                lappend pieces $piece
                continue
            }
            if {$ix0 > $a} { lappend pieces [list $a $ix0 $origin] }
            if {$ix1 < $b} { lappend pieces [list $ix1 $b $origin] }
        }
        dict set free $iy0 $pieces
    }
    return $free
}

# Place cells one by one, in the order given, each on the free site nearest its target {x y cell}, and fix
# them; returns the largest distance
proc place_near {free entries} {
    set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
    set worst 0.0
    foreach entry $entries {
        lassign $entry target_x target_y cell
        set width [microns [[$cell getMaster] getWidth]]
        set best {}
        dict for {y pieces} $free {
            foreach piece $pieces {
                lassign $piece a b origin
                set x [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
                set x [expr {$origin + ceil(($x - $origin) / $site - 1e-6) * $site}]
                if {$x < $a - 1e-6 || $x + $width > $b + 1e-6} continue
                set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $y $x $piece]
                }
            }
        }
        if {$best eq {}} {
            error "no free row for [$cell getName]"
        }
        lassign $best distance y x piece
        $cell setOrient [dict get $::row_orients $y]
        $cell setLocation [dbu $x] [dbu $y]
        $cell setPlacementStatus FIRM
        lassign $piece a b origin
        set pieces [lsearch -all -inline -not -exact [dict get $free $y] $piece]
        if {$x - $a > 1e-6} { lappend pieces [list $a $x $origin] }
        if {$b - $x - $width > 1e-6} { lappend pieces [list [expr {$x + $width}] $b $origin] }
        dict set free $y $pieces
        set worst [expr {max($worst, $distance)}]
    }
    return $worst
}

# Keep the partition's cuts clear of the top's near the edges, for one run of the router. The top reaches an edge
# pin through its own cuts, over the pin or just outside the edge, where the partition's router cannot see them:
# a partition cut on a pin's track one M6 track from the top's lands 32 nm from it, under the 33 nm of V5
# spacing. The partition therefore takes no cut in a strip along each edge, nor on the layers next to an edge
# pin over the pin and a clearance beyond it. Returns the obstructions, which release_edge_cuts removes before
# the database is written.
proc hold_edge_cuts {} {
    global settings
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set clearance [dbu $settings(edge_cut_clearance)]
    set obstructions {}

    # Strip along every edge on each cut layer that the partition routes through
    set low [[$tech findLayer $settings(min_layer)] getRoutingLevel]
    set high [[$tech findLayer $settings(max_layer)] getRoutingLevel]
    set cut_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set below [$layer getLowerLayer]
        set above [$layer getUpperLayer]
        if {$below eq "NULL" || $above eq "NULL"} continue
        if {[$below getRoutingLevel] >= $low && [$above getRoutingLevel] <= $high} {
            lappend cut_layers $layer
        }
    }
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    foreach layer $cut_layers {
        foreach strip [list [list $x0 $y0 $x1 [expr {$y0 + $clearance}]] [list $x0 [expr {$y1 - $clearance}] $x1 $y1] \
                [list $x0 $y0 [expr {$x0 + $clearance}] $y1] [list [expr {$x1 - $clearance}] $y0 $x1 $y1]] {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$strip]
        }
    }

    # Cut layers below and above each edge pin, over the pin and the clearance inward
    set pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set bx0 [$box xMin]
                set by0 [$box yMin]
                set bx1 [$box xMax]
                set by1 [$box yMax]
                if {$by0 == $y0} {
                    set by1 [expr {$by1 + $clearance}]
                } elseif {$by1 == $y1} {
                    set by0 [expr {$by0 - $clearance}]
                } elseif {$bx0 == $x0} {
                    set bx1 [expr {$bx1 + $clearance}]
                } elseif {$bx1 == $x1} {
                    set bx0 [expr {$bx0 - $clearance}]
                } else {
                    continue
                }
                set layer [$box getTechLayer]
                foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                    if {$cut ne "NULL" && $cut in $cut_layers} {
                        lappend obstructions [odb::dbObstruction_create $block $cut $bx0 $by0 $bx1 $by1]
                    }
                }
                incr pins
            }
        }
    }
    puts "edge cuts: [llength $obstructions] cut obstructions, $pins edge pins, clearance $settings(edge_cut_clearance) um"
    return $obstructions
}

proc release_edge_cuts {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
