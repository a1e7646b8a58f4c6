# Every third cell swapped for its SLVT twin
# Expected: vt_share: FAIL (ibuf_pair|sorgue_ibuf|design) +SLVT

read_lef [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_SL_1x_220121a.lef]
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[incr index] % 3 == 0 && [regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL twin]} {
        set slvt [$db findMaster $twin]
        if {$slvt ne "NULL"} {
            $inst swapMaster $slvt
        }
    }
}
