# Checks of the placed partition for continuous integration
# Constraints that match nothing show as warnings while the SDC is read; flow/ci_place.sh finds them in the log.

source [file join [file dirname [info script]] common.tcl]

read_views
read_db [file join $::env(BUILD_DIR) 5_place.odb]
puts "checks: constraints $::env(SDC)"
read_sdc $::env(SDC)
puts "checks: constraints read"
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "checks: FAIL $message"
    incr failures
}

# Every endpoint constrained
set report [file join $::env(BUILD_DIR) check_setup.[file rootname [file tail $::env(SDC)]].txt]
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    fail "check_setup: [lindex [split $text \n] 0]"
} else {
    puts "checks: check_setup clean"
}

# Macros fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "checks: [llength $macros] macros"

# Cells legal
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Every supply pin joined to its net
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 5} {
                puts "checks: supply pin [$inst getName]/[[$term getMTerm] getName] unconnected"
            }
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins unconnected"
} else {
    puts "checks: every supply pin connected"
}

if {$failures} {
    puts "checks: $failures failures"
    exit 1
}
puts "checks: pass"
