# One flop added beside the logic
# Expected: eco_cells: FAIL +(ibuf_pair|sorgue_ibuf) +1 added flops

set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master eco_spare_flop]
$flop setLocation 0 0
$flop setPlacementStatus PLACED
