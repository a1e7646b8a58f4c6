# Filler cells and the final database of the top

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 10_slew.odb]
set block [ord::get_db_block]

# Fill every gap in the rows with plain fillers, which add no metal next to the wires
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

set base [file join $::env(BUILD_DIR) final]
write_db $base.odb
write_def $base.def
write_verilog $base.v
puts "final: [llength [$block getInsts]] instances, $base.def written"
