# Floorplan that breaks the plan: a west bank turned, an egress pin on the south edge

set block [ord::get_db_block]
set bank [lindex [macros_of fakeram7_64x256] 0]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm "egr_flit\[0\]"] getBPins] 0]
$pin setPlacementStatus PLACED
foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
}
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 0 0 24 48
