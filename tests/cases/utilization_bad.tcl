# ============================================================================
# utilization_bad.tcl: floorplan crowded past its starting utilization
# ============================================================================

# Buffers worth 0.3 points of the core, which the base block's margin of
# 0.2 points must catch
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core   [$block getCoreArea]
set extra  [expr {int(ceil(0.003 * double([$core dx]) * [$core dy] / ([$master getWidth] * [$master getHeight])))}]

for {set count 0} {$count < $extra} {incr count} {
    odb::dbInst_create $block $master utilization_case_$count
}
