# Area of the hold repair cells
# LEVELS lists each level's name and database. CASE names an edit of each loaded design, for a test that must fail.

set limit 0.10
set levels $::env(LEVELS)
foreach {level database} $levels {
    if {![file exists $database]} {
        puts "hold_area: FAIL $database does not exist"
        exit 1
    }
}

set failures 0
set first 1
foreach {level database} $levels {
    if {!$first} {
        ord::clear
    }
    set first 0
    puts "hold_area: reading $database"
    read_db $database
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        puts "hold_area: case $::env(CASE)"
        source $::env(CASE)
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Hold repair names each cell that it inserts hold followed by a number. Taps and fill count for no
    # standard-cell area.
    set cell_area 0.0
    set hold_area 0.0
    set hold_masters [dict create]
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters [$master getName]
            if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
                lappend others [$inst getName]
            }
        }
    }
    set count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
    set kinds [lmap {master number} [lsort -stride 2 -index 0 $hold_masters] { string cat $number " " [regsub {_ASAP7_75t_} $master _] }]
    puts "hold_area: $level has $count cells named hold<number>[expr {$count ? ": [join $kinds {, }]" : ""}]"
    if {[llength $others]} {
        puts "hold_area: FAIL $level has [llength $others] cells named as hold cells that are neither buffers nor delay cells, such as [lrange $others 0 2]"
        incr failures
    }

    set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
    set ok [expr {$share <= $limit && $cell_area > 0}]
    puts [format "hold_area: %s %-12s hold cells %.1f um2, %.2f%% of %.1f um2 of standard cells (at most %.0f%%)" \
        [expr {$ok ? "ok  " : "FAIL"}] $level $hold_area [expr {100 * $share}] $cell_area [expr {100 * $limit}]]
    incr failures [expr {!$ok}]
}

if {$failures} {
    puts "hold_area: FAIL, $failures items"
    exit 1
}
puts "hold_area: PASS"
