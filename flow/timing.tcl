# Timing of the placed partition at one corner
# CORNER is slow (setup at SS, 0.63 V, 100 C) or fast (hold at FF).

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libraries {
    read_liberty $lib
}
read_db [file join $::env(BUILD_DIR) 5_place.odb]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set side [expr {$corner eq "slow" ? "max" : "min"}]
set report [file join $::env(BUILD_DIR) timing_$corner.txt]
set out [open $report w]

# Worst and total negative slack, and the failing endpoints
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
puts $out [format "corner %s, %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]
puts [format "timing: %s %s worst %.1f ps, total %.1f ps, %d failing endpoints" \
    $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]

# Worst paths with their logic depth: the cells between launch and capture
puts $out "\nslack_ps  depth  startpoint  endpoint"
foreach end [find_timing_paths -path_delay $side -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    puts $out [format "%8.1f  %5d  %s  %s" [sta::time_sta_ui [$end slack]] [expr {max(0, [llength $cells] - 2)}] \
        [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
close $out

report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report
puts "timing: $report"
