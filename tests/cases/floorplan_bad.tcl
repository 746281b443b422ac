# ============================================================================
# floorplan_bad.tcl: faults put into a placed design for the check
# ============================================================================

set block [ord::get_db_block]

# A flow setting off its target
set utilization 0.60

# One slice SRAM mirrored
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

# A drain pin moved to the south edge
set pin  [lindex [[$block findBTerm "drain_valid\[0\]"] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set x    [[$block getDieArea] xCenter]
set left [expr {$x - [$box getDX] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $left 0 [expr {$left + 24}] 200

# A root clock gate moved to the south-west corner
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $root_gate_pattern [$inst getName]]} {
        set core [$block getCoreArea]
        $inst setPlacementStatus PLACED
        $inst setLocation [$core xMin] [$core yMin]
        break
    }
}

# Every tap taken out of the lowest row
set lowest [[lindex [$block getRows] 0] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] == [$lowest yMin]} {
        odb::dbInst_destroy $inst
    }
}

# Chain 3 cut in the middle by joining a flop to the chain 0 input
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 3000} {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
    }
}

# An input isolation gate moved to the middle of the core
foreach inst [$block getInsts] {
    if {[string match {*u_iso_entry0*} [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
        set core [$block getCoreArea]
        $inst setLocation [$core xCenter] [$core yCenter]
        break
    }
}
