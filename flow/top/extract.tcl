# Parasitics of a routed top stage
# Run by OpenROAD on the stage's DEF. The layout tool's own extraction put the top's clock arrivals 30 to 60 ps
# earlier than sign-off's on the same layout (runs/top_clock.rst), while this one gives sign-off's figures.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)

# Take the kit's layer and via resistances, which the technology LEF lacks, from its wire values
read_liberty [lindex $::env(SLOW_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: $::env(SPEF) written"
