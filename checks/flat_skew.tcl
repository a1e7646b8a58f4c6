# Clock skew through the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set copies [lmap copy [read_flat_design flat_skew] { get_full_name $copy }]
set_propagated_clock [all_clocks]
if {!$::env(CLOCK_TREE)} {
    puts "flat_skew: note: the netlists have no clock tree yet, so the arrivals rest on unbuffered clock nets"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "flat_skew: case $::env(CASE)"
    source $::env(CASE)
}

# Clock arrival at a pin, midway between early and late, from the rise of its clock
proc arrival_of {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    expr {($early + $late) / 2 - $rise}
}

# Arrivals at every register clock pin, the memories apart
set registers {}
set memories {}
set unparsed {}
set pins [all_registers -clock_pins -edge_triggered]
puts "flat_skew: $corner corner, [llength $pins] register and memory clock pins"
set count 0
foreach pin $pins {
    set time [arrival_of $pin]
    set name [get_full_name $pin]
    if {$time eq ""} {
        lappend unparsed $name
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MEMORIES)} {
        lappend memories [list $time $name]
    } else {
        lappend registers [list $time $name]
    }
    if {[incr count] % 10000 == 0} {
        puts "flat_skew: $count of [llength $pins] pins"
    }
}

# Spread at the registers, and the memories' lead on their mean
set failures 0
set limit 100.0
if {[llength $unparsed]} {
    puts "flat_skew: FAIL [llength $unparsed] clock pins with no clock arrival, such as [lrange $unparsed 0 2]"
    incr failures
}
if {[llength $registers] == 0} {
    puts "flat_skew: FAIL no register clock pins"
    exit 1
}
set registers [lsort -real -index 0 $registers]
lassign [lindex $registers 0] earliest earliest_pin
lassign [lindex $registers end] latest latest_pin
set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
set skew [expr {$latest - $earliest}]
puts [format "flat_skew: %s %s skew %.1f ps over %d registers (at most %.0f ps), %.1f to %.1f ps, mean %.1f ps" \
    [expr {$skew <= $limit ? "ok  " : "FAIL"}] $corner $skew [llength $registers] $limit $earliest $latest $mean]
puts "flat_skew:      earliest $earliest_pin"
puts "flat_skew:      latest   $latest_pin"
if {$skew > $limit} {
    incr failures
}

# Registers and memories of each level: the top's own and each copy's
proc mean_of {times} {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set levels {}
foreach entry $registers {
    lassign $entry time name
    dict lappend levels [level_of $name] $time
}
set level_memories {}
foreach entry $memories {
    lassign $entry time name
    dict lappend level_memories [level_of $name] $time
}
foreach level [lsort -dictionary [dict keys $levels]] {
    set times [dict get $levels $level]
    puts [format "flat_skew:      %-12s %6d registers, %.1f to %.1f ps" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Memory clock pins lead their level's registers by design, so they stand apart from the skew
foreach level [lsort -dictionary [dict keys $level_memories]] {
    set times [dict get $level_memories $level]
    set lead [expr {[mean_of [dict get $levels $level]] - [mean_of $times]}]
    puts [format "flat_skew: info %s %-12s %d memory clock pins, %.1f to %.1f ps, %.1f ps ahead of its registers' mean (about 40 by design)" \
        $corner $level [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead]
}

if {$failures} {
    puts "flat_skew: FAIL at the $corner corner"
    exit 1
}
puts "flat_skew: PASS at the $corner corner"
