# Cells that an ECO changed
# LEVELS lists each level's name, start database, ECO database and limit on moved cells in percent, or none.
# CASE names an edit of each ECO database, for a test that must fail.

set levels $::env(LEVELS)
foreach {level start final limit} $levels {
    foreach database [list $start $final] {
        if {![file exists $database]} {
            puts "eco_cells: FAIL $database does not exist"
            exit 1
        }
    }
}

# Standard cells of the loaded database as name and {master location orientation}, fill and taps aside
proc standard_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isSequential]]
    }
    return $cells
}

set failures 0
set first 1
foreach {level start final limit} $levels {
    foreach database [list $start $final] side {start final} {
        if {!$first} {
            ord::clear
        }
        set first 0
        puts "eco_cells: reading $database"
        read_db $database
        if {$side eq "final" && [info exists ::env(CASE)] && $::env(CASE) ne ""} {
            puts "eco_cells: case $::env(CASE)"
            source $::env(CASE)
        }
        set cells($side) [standard_cells]
    }

    # A cell counts once as moved, whether it was displaced, resized, added or removed
    set displaced 0
    set resized 0
    set added 0
    set removed 0
    set moved 0
    set added_flops {}
    set removed_flops 0
    dict for {name record} $cells(final) {
        lassign $record master location orientation flop
        if {![dict exists $cells(start) $name]} {
            incr added
            incr moved
            if {$flop} {
                lappend added_flops $name
            }
            continue
        }
        lassign [dict get $cells(start) $name] was_master was_location was_orientation
        set shifted [expr {$location ne $was_location || $orientation ne $was_orientation}]
        set grown [expr {$master ne $was_master}]
        incr displaced $shifted
        incr resized $grown
        incr moved [expr {$shifted || $grown}]
    }
    dict for {name record} $cells(start) {
        if {![dict exists $cells(final) $name]} {
            incr removed
            incr moved
            incr removed_flops [lindex $record 3]
        }
    }
    set count [dict size $cells(start)]
    set share [expr {$count ? 100.0 * $moved / $count : 100.0}]
    puts [format "eco_cells: %-12s %d displaced, %d added, %d resized, %d removed, of %d standard cells" \
        $level $displaced $added $resized $removed $count]

    # Judge the share of moved cells where the level has a limit
    if {$limit eq "none"} {
        puts [format "eco_cells: %-12s %d cells moved, %.2f%% (no limit at this level)" $level $moved $share]
    } else {
        set ok [expr {$count > 0 && $share <= $limit}]
        puts [format "eco_cells: %s %-12s %d cells moved, %.2f%% (at most %s%%)" \
            [expr {$ok ? "ok  " : "FAIL"}] $level $moved $share $limit]
        incr failures [expr {!$ok}]
    }

    # Judge the flops: none added, none removed
    set ok [expr {![llength $added_flops] && !$removed_flops}]
    puts [format "eco_cells: %s %-12s %d added flops, %d removed flops (none allowed)%s" \
        [expr {$ok ? "ok  " : "FAIL"}] $level [llength $added_flops] $removed_flops \
        [expr {[llength $added_flops] ? ", such as [lrange $added_flops 0 2]" : ""}]]
    incr failures [expr {!$ok}]
}

if {$failures} {
    puts "eco_cells: FAIL, $failures items"
    exit 1
}
puts "eco_cells: PASS"
