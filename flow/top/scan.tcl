# Scan flops and the clock gate test enable of the top

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 3_pdn.odb]
set block [ord::get_db_block]

# Swap each flop for its scan twin, in its region, shift enable on scan_en
puts "scan: [swap_scan_flops] flops swapped for scan flops"

# Check the flops and the divider's clock gate test enable
puts "scan: [check_scan_cells] clock gates enabled by scan_mode"

# Region members after the swap
foreach group [$block getGroups] {
    puts "scan: region [$group getName] holds [llength [$group getInsts]] cells"
}

global_connect
write_stage 4_scan
