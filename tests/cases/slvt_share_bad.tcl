# ============================================================================
# slvt_share_bad.tcl: a third of the logic cells moved to SLVT
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
        || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell]} {
        continue
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $twin
    }
}
