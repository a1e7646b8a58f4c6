# Scan flops and clock gate test enables

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 3_pdn.odb]

# Swap each flop for its scan twin, shift enable on scan_en
puts "scan: [swap_scan_flops] flops swapped for scan flops"

# Check the flops and the clock gates' test enables
puts "scan: [check_scan_cells] clock gates enabled by scan_mode"

global_connect
write_stage 4_scan
