# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner first for the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC)

# Bar the flops without a scan twin and the platform's congested cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design

# Keep the clock gates of the RTL, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the feedthrough buffers of the RTL, which synthesis would otherwise take out as plain wires
set repeaters [get_cells -hierarchical -filter "ref_name =~ BUFx16f*"]
if {[llength $repeaters]} {
    set_dont_touch $repeaters
}
puts "synth: [llength $repeaters] feedthrough buffers kept"

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
write_reference -findings $out/reference.found $out/reference.v
puts "synth: [file join $out $top.v] written"
