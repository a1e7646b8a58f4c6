# Floorplan with one crossing pin on another set's track: ingress bit 2 of port 0 under egress bit 2

set block [ord::get_db_block]
set egress [lindex [[$block findBTerm "egr_flit\[2\]"] getBPins] 0]
set ingress [lindex [[$block findBTerm "ing_flit\[2\]"] getBPins] 0]
set from [lindex [$egress getBoxes] 0]
set box [lindex [$ingress getBoxes] 0]
set layer [$box getTechLayer]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
set x [expr {([$from xMin] + [$from xMax]) / 2}]
set y0 [$box yMin]
set y1 [$box yMax]
$ingress setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $ingress $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
