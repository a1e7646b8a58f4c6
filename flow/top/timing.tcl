# Timing of one top stage at one corner
# CORNER is slow (setup at SS, 0.63 V, 100 C) or fast (hold at FF); STAGE names the database.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set stage $::env(STAGE)
read_views $corner
read_db [file join $::env(BUILD_DIR) $stage.odb]
set block [ord::get_db_block]

# A built tree leaves the clock port with few loads, and routed nets have wires
set clocked [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 50}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
wire_values
if {$clocked} {
    set_propagated_clock [all_clocks]
}
set spef [file join $::env(BUILD_DIR) $stage.spef]
if {$routed && [file exists $spef]} {
    # Read the constraints again on these parasitics, which choose the register that the budgets count from
    read_spef $spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report [file join $::env(BUILD_DIR) ${stage}_timing_$corner.txt]
set out [open $report w]

# Worst and total negative slack, and the failing endpoints
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
set summary [format "%s %s %s worst %.1f ps, total %.1f ps, %d failing endpoints, clocks %s, wires %s" $stage $corner \
    $check $worst $total [llength $ends] [expr {$clocked ? "propagated" : "ideal"}] \
    [expr {$routed ? ([file exists $spef] ? "from $stage.spef" : "extracted") : "estimated"}]]
puts $out $summary
puts "timing: $summary"

# Worst paths with their logic depth
depth_table $out $side 60
close $out

report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report
if {$side eq "max"} {
    report_check_types -max_slew -max_capacitance -violators >> $report
}
puts "timing: $report"
