# ============================================================================
# utilization_bad.tcl: floorplan crowded past its starting utilization
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

for {set count 0} {$count < 4572} {incr count} {
    odb::dbInst_create $block $master utilization_case_$count
}
