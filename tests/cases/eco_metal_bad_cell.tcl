# ============================================================================
# eco_metal_bad_cell.tcl: a patch edit that adds one cell
# ============================================================================

# Sourced after the patch edits. A buffer is created beside a cell of the
# first touched net that is not held, and put on that net, as a careless
# patch would, so the cell comparison must stop the run.
set bad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set bad_net    ""
set bad_anchor ""
foreach net $eco_touched {
    if {![$net isDoNotTouch] && [llength [$net getITerms]] > 0} {
        set bad_net    $net
        set bad_anchor [[lindex [$net getITerms] 0] getInst]
        break
    }
}
if {$bad_net eq ""} {
    error "eco_metal_bad_cell: no touched net that is free to take a cell"
}

set bad_cell [odb::dbInst_create $eco_block $bad_master eco_bad_buffer]
lassign [$bad_anchor getLocation] bad_x bad_y
$bad_cell setLocation $bad_x $bad_y
$bad_cell setPlacementStatus PLACED
[$bad_cell findITerm A] connect $bad_net
puts "eco_metal_bad_cell: eco_bad_buffer added on [$bad_net getName]"
