# Channels between partitions
# PARTITION is the master of the partition instances. CASE names an edit of the loaded design, for a test that must fail.

set limit 12.0
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "channels: FAIL $database does not exist"
    exit 1
}
puts "channels: reading $database"
read_db $database
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "channels: case $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Partition outlines in microns
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
    }]
}
set names [lsort -dictionary [dict keys $boxes]]
puts "channels: [llength $names] instances of $::env(PARTITION): [join $names {, }]"
if {[llength $names] < 2} {
    puts "channels: FAIL fewer than two partitions"
    exit 1
}

# Nearest neighbour of each partition to the east and to the north, among those that face it
set failures 0
set channels 0
foreach name $names {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    foreach direction {east north} {
        set nearest ""
        foreach other $names {
            if {$other eq $name} continue
            lassign [dict get $boxes $other] u0 v0 u1 v1
            if {$direction eq "east"} {
                set facing [expr {min($y1, $v1) - max($y0, $v0)}]
                set gap [expr {$u0 - $x1}]
                set ahead [expr {$u1 > $x1}]
            } else {
                set facing [expr {min($x1, $u1) - max($x0, $u0)}]
                set gap [expr {$v0 - $y1}]
                set ahead [expr {$v1 > $y1}]
            }
            if {$facing <= 0 || !$ahead} continue
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $other $gap]
            }
        }
        if {$nearest eq ""} continue
        lassign $nearest other gap
        set ok [expr {$gap >= 0 && $gap <= $limit + 0.0005}]
        puts [format "channels: %s %-8s %-5s of %-8s %.3f um (at most %.0f um, no overlap)" \
            [expr {$ok ? "ok  " : "FAIL"}] $other $direction $name $gap $limit]
        incr failures [expr {!$ok}]
        incr channels
    }
}

if {$failures} {
    puts "channels: FAIL, $failures of $channels channels"
    exit 1
}
puts "channels: PASS, $channels channels"
