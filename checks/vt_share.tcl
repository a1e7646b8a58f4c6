# SLVT share of the cells
# The partition counts once for each of its instances in the top. CASE names an edit of each loaded design,
# for a test that must fail.

set limit 0.28
foreach database [list $::env(PARTITION_DATABASE) $::env(TOP_DATABASE)] {
    if {![file exists $database]} {
        puts "vt_share: FAIL $database does not exist"
        exit 1
    }
}

# Count a level's cells by threshold voltage. Taps and fill carry no logic and are left out.
proc count_level {database} {
    puts "vt_share: reading $database"
    read_db $database
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        puts "vt_share: case $::env(CASE)"
        source $::env(CASE)
    }
    set counts [dict create R 0 L 0 SL 0 copies 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::env(PARTITION)} {
            dict incr counts copies
        }
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            puts "vt_share: FAIL cell [$inst getName] of [$master getName] has no known threshold voltage"
            exit 1
        }
        dict incr counts $flavour
    }
    return $counts
}

# Judge one share
set failures 0
proc judge {name slvt cells {detail ""}} {
    global limit failures
    if {$cells == 0} {
        puts "vt_share: FAIL $name has no standard cells"
        incr failures
        return
    }
    set share [expr {double($slvt) / $cells}]
    set ok [expr {$share <= $limit}]
    puts [format "vt_share: %s %-12s SLVT %.2f%% of %d cells (at most %.0f%%)%s" \
        [expr {$ok ? "ok  " : "FAIL"}] $name [expr {100 * $share}] $cells [expr {100 * $limit}] $detail]
    incr failures [expr {!$ok}]
}

# Each level
set partition [count_level $::env(PARTITION_DATABASE)]
ord::clear
set top [count_level $::env(TOP_DATABASE)]
foreach level [list $::env(PARTITION) $::env(TOP)] counts [list $partition $top] {
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set others [expr {max(1, $cells)}]
    judge $level [dict get $counts SL] $cells \
        [format ", LVT %.2f%%, RVT %.2f%%" [expr {100.0 * [dict get $counts L] / $others}] [expr {100.0 * [dict get $counts R] / $others}]]
}

# Whole design, the partition as many times as the top places it
set copies [dict get $top copies]
if {$copies == 0} {
    puts "vt_share: FAIL the top holds no instance of $::env(PARTITION)"
    exit 1
}
set partition_cells [expr {[dict get $partition R] + [dict get $partition L] + [dict get $partition SL]}]
set top_cells [expr {[dict get $top R] + [dict get $top L] + [dict get $top SL]}]
judge design [expr {$copies * [dict get $partition SL] + [dict get $top SL]}] [expr {$copies * $partition_cells + $top_cells}] \
    ", $copies copies of $::env(PARTITION) and the top"

if {$failures} {
    puts "vt_share: FAIL, $failures of 3 items"
    exit 1
}
puts "vt_share: PASS"
