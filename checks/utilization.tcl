# Utilization of the partition
# CASE names an edit of the loaded design, for a test that must fail.

set database $::env(DATABASE)
if {![file exists $database]} {
    puts "utilization: FAIL $database does not exist"
    exit 1
}
puts "utilization: reading $database"
read_db $database
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "utilization: case $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sum the areas of cells, taps and macros, leaving out fill
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    switch -- [$master getType] {
        CORE_SPACER {
            dict incr counts fill
        }
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
            dict incr counts taps
        }
        default {
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
                dict incr counts macros
            } else {
                set cell_area [expr {$cell_area + $area}]
                dict incr counts cells
            }
        }
    }
}
puts [format "utilization: %d cells (%.1f um2), %d taps (%.1f um2), %d macros (%.1f um2), %d fill cells left out" \
    [dict get $counts cells] $cell_area [dict get $counts taps] $tap_area [dict get $counts macros] $macro_area \
    [dict get $counts fill]]

# Share of the core
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set target 0.54
set ok [expr {abs($utilization - $target) <= 0.01 + 1e-9}]
puts [format "utilization: %s %.2f%% of the %.2f x %.2f um core (%.0f%% within one point)" \
    [expr {$ok ? "ok  " : "FAIL"}] [expr {100 * $utilization}] $core_width $core_height [expr {100 * $target}]]

if {!$ok} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
