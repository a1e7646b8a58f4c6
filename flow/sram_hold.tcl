# Hold into the SRAMs at the fast corner, with the hold uncertainty raised to 10 ps
# SOURCE names the database; routed ones are extracted.

source [file join [file dirname [info script]] common.tcl]

read_views fast
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
wire_values
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set_clock_uncertainty -hold 10 [get_clocks clk]

# Data, address and control inputs of every SRAM
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {[$term isInputSignal] && $name ni $settings(macro_clock_pins) && [$term getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
}
set report [file join $::env(BUILD_DIR) sram_hold_[file rootname [file tail $::env(SOURCE)]].txt]
set ends [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set failing [llength [lmap end $ends { expr {[$end slack] < 0 ? 1 : [continue]} }]]
set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
set summary [format "sram_hold: %d SRAM inputs at the fast corner with 10 ps hold uncertainty, worst slack %.1f ps, %d failing" \
    [llength $pins] $worst $failing]
puts $summary
set out [open $report w]
puts $out $summary
close $out
report_checks -path_delay min -to $pins -group_path_count 3 -format full_clock -digits 1 >> $report
puts "sram_hold: $report"
