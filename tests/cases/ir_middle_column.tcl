# Top whose grid reaches the supply pins of u_pair5 only within 3 um of the partition's middle
# Expected: top_ir: FAIL (VDD|VSS) partition

set block [ord::get_db_block]
set box [[$block findInst u_pair5] getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            if {abs($x - $middle) <= $reach} continue
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
puts "top_ir: case: $removed M6 to M7 vias over u_pair5 removed"
