# Every twentieth standard cell moved one site to the east, 5% of the cells
# Expected: eco_cells: FAIL +(ibuf_pair|sorgue_ibuf) +[0-9]+ cells moved

set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr index] % 20 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
    }
}
