# Stitched netlist with one scan flop's shift enable left open
# Expected: scan_shift: FAIL chain [0-9]+

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set middle [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops] [expr {[llength $flops] / 2}]]
[$middle findITerm SE] disconnect
