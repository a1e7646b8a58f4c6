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
