# Stitched netlist with an AXI4-Lite register flop and an egress flop trading scan inputs, so that two chains
# step between the core tree and the AXI4-Lite tree
# Expected: scan_chains: FAIL [0-9]+ chain steps between clock trees

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops]
set axil [lsearch -inline -glob -all [lmap flop $flops { $flop getName }] u_regs.*]
set core [lsearch -inline -glob -all [lmap flop $flops { $flop getName }] u_egress.*]
if {![llength $axil] || ![llength $core]} {
    puts "scan_chains: case leaves [[ord::get_db_block] getName] alone, which has no AXI4-Lite register"
    return
}
set block [ord::get_db_block]
set first [[$block findInst [lindex $axil 0]] findITerm SI]
set second [[$block findInst [lindex $core 0]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
