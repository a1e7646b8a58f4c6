# Timing of the placed partition at one corner
# CORNER is slow (setup at SS, 0.63 V, 100 C) or fast (hold at FF).

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_views $corner
read_db [file join $::env(BUILD_DIR) 5_place.odb]
read_sdc $::env(SDC)
wire_values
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

# Worst paths with their logic depth
depth_table $out $side 40
close $out

report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report
puts "timing: $report"
