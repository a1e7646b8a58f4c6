# Top with its east column of partitions 3 um further east
# Expected: channels: FAIL u_pair[37] +east +of u_pair[26]

set block [ord::get_db_block]
set step [expr {3 * [$block getDbUnitsPerMicron]}]
foreach name {u_pair3 u_pair7} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
}
