# Fill, final views and timing of the routed partition

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage [file join $::env(BUILD_DIR) 8_droute.odb] {slow fast}
set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

# Views of the routed partition, written before extraction
set base [file join $::env(BUILD_DIR) final]
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
puts "final: $base.odb, .def and .v written"

# Timing on extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "final: %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
report_tns -max -digits 1
report_clock_skew -digits 1
report_design_area
