# ============================================================================
# hold_area_bad.tcl: hold buffers grown past their area budget
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

# Every hold buffer at the largest size, and 4,000 more of them
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        $inst swapMaster $master
    }
}
for {set count 0} {$count < 4000} {incr count} {
    odb::dbInst_create $block $master hold[expr {900000 + $count}]
}
