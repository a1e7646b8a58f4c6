# Placed cells by kind
# LEVELS lists each level's name and database. CASE names an edit of each loaded design, for a test that must fail.
# Every instance falls in exactly one kind, by the name that the
# stage which made it gives, so the kinds add up to the database's count. A standard cell that no rule names
# stops the count.

set kinds {
    physical   {taps, end caps and fill}
    feedthrough {feedthrough buffers}
    hold       {hold repair cells}
    clock      {clock tree buffers}
    port       {port and strip buffers}
    repair     {timing and slew repair buffers and remapped gates}
    scan       {scan output gates and buffers}
    logic      {synthesized logic}
}

# Names that each stage gives to the cells that it adds, first match wins
set rules {
    physical    {^(FILLER|TAP_|PHY_EDGE)}
    feedthrough {(^|[./])u_feed[a-z_]*[./]}
    hold        {^hold[0-9]+$}
    clock       {^(clkbuf|clkload|clock_)}
    port        {^(input[0-9]+|output[0-9]+|eco_port_|repeater|strip_)}
    repair      {^(rebuffer|load_slew|remap|split|wire[0-9]|gate_clone|eco_)}
    scan        {^scan_out_}
    logic       {^(_[0-9]+_|u_|g_|\\?[a-z])}
}

set failures 0
set first 1
foreach {level database} $::env(LEVELS) {
    if {![file exists $database]} {
        puts "cell_counts: FAIL $database does not exist"
        exit 1
    }
    if {!$first} {
        ord::clear
    }
    set first 0
    read_db $database
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        puts "cell_counts: case $::env(CASE)"
        source $::env(CASE)
    }
    set block [ord::get_db_block]

    set counts [dict create]
    set macros 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set name [$inst getName]
        set kind {}
        foreach {rule pattern} $rules {
            if {[regexp $pattern $name]} {
                set kind $rule
                break
            }
        }
        if {$kind eq {}} {
            lappend unknown $name
            continue
        }
        dict incr counts $kind
    }

    set placed 0
    puts "cell_counts: $level ($database)"
    foreach {kind text} $kinds {
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        puts [format "cell_counts:   %-12s %9d  %s" $kind $number $text]
        if {$kind ne "physical"} {
            incr placed $number
        }
    }
    puts [format "cell_counts:   %-12s %9d  standard cells without taps and fill" total $placed]
    puts [format "cell_counts:   %-12s %9d  hard macros and partitions" macros $macros]
    if {[llength $unknown]} {
        puts "cell_counts: FAIL $level has [llength $unknown] cells that no rule names, such as [lrange $unknown 0 4]"
        incr failures
    }
}

if {$failures} {
    exit 1
}
