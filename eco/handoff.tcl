# Hand-off views of one level and revision
# A session with CORNER set writes that corner's Liberty and SPEF, and at SS the LEF and netlist too, or only
# the Liberty where LIBERTY names its file. A session with MODE set writes that mode's constraints as the timer
# holds them.

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# Read the kit, the memories or the partition view, and one corner's Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(SOURCE)
set ::clock_tree_built 1

# Constraints of one mode
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    read_sdc $::env(SDC)
    set file [file join $out ${level}_$::env(MODE).sdc]
    write_sdc -digits 4 $file
    puts "handoff: $file"
    exit
}

# Timing views take no driving cell, which would count into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# Timing view alone, for the top's flow and sign-off
# The top reads one view in both of its modes, so the test pins are left free and the view carries the arcs of
# scan_in and scan_out, as A0's does (flow/abstract.tcl). Held by the functional constraints, the B0 view had
# none, and the B0 top's 32 partition scan outputs stood unconstrained in shift mode.
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LIBERTY)
    puts "handoff: $::env(LIBERTY)"
    exit
}

# Parasitics of this corner, which the timing view reads back. The kit has one set of extraction rules, so
# the three files differ only in name.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set file [file join $out ${level}_$corner.spef]
write_spef $file
read_spef $file
puts "handoff: $file"

set file [file join $out ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $file
puts "handoff: $file"

# Layout view and netlist, once
if {$corner eq "SS"} {
    set file [file join $out $level.lef]
    write_abstract_lef -bloat_occupied_layers $file
    puts "handoff: $file"
    set file [file join $out $level.v]
    write_verilog $file
    puts "handoff: $file"
}
