# Flat timing through the hierarchy
# CORNER is slow (setup at SS) or fast (hold at FF). REPORT receives the worst paths.

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set copies [lmap copy [read_flat_design flat_timing] { get_full_name $copy }]

# Clocks propagate through the tree, and stay ideal before there is one
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
} else {
    puts "flat_timing: note: the netlists have no clock tree yet, so the clocks are ideal"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "flat_timing: case $::env(CASE)"
    source $::env(CASE)
}
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Worst and total negative slack, and the failing endpoints by level
puts "flat_timing: timing $check at the $corner corner"
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
set failing {}
foreach end $ends {
    dict incr failing [level_of [get_full_name [$end endpoint]]]
}
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0 || $worst eq "" || ![string is double $worst]} {
    puts "flat_timing: FAIL no timed endpoint, worst slack '$worst'"
    exit 1
}
puts [format "flat_timing: %s %s %s worst slack %.1f ps (at least 0), total negative slack %.1f ps, %d of %d endpoints failing" \
    [expr {$worst >= 0 ? "ok  " : "FAIL"}] $corner $check $worst $total [llength $ends] $endpoints]
foreach level [lsort -dictionary [dict keys $failing]] {
    puts [format "flat_timing:      %-12s %6d failing endpoints" $level [dict get $failing $level]]
}

# Worst paths, with the levels they cross
set report $::env(REPORT)
set stream [open $report w]
puts $stream [format "%s at the %s corner: worst slack %.1f ps, total %.1f ps, %d failing endpoints" \
    $check $corner $worst $total [llength $ends]]
puts $stream "\nslack_ps  from -> to"
foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [$end startpoint]]
    set to [get_full_name [$end endpoint]]
    puts $stream [format "%8.1f  %s -> %s  (%s -> %s)" [sta::time_sta_ui [$end slack]] $from $to [level_of $from] [level_of $to]]
}
close $stream
report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report
puts "flat_timing: worst paths in $report"
set worst_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst_end ne ""} {
    puts "flat_timing:      worst from [get_full_name [$worst_end startpoint]]"
    puts "flat_timing:      worst to   [get_full_name [$worst_end endpoint]]"
}

if {$worst < 0} {
    puts "flat_timing: FAIL $check at the $corner corner"
    exit 1
}
puts "flat_timing: PASS $check at the $corner corner"
