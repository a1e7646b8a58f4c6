# Hold repair that added 8,000 delay cells
# Expected: hold_area: FAIL (ibuf_pair|sorgue_ibuf) +hold cells

set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 8000} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
