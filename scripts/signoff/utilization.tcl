# ============================================================================
# utilization.tcl: core utilization at the floorplan and at the end
# ============================================================================

read_db $::env(SIGNOFF_DB)
if {[info exists ::env(SIGNOFF_EDITS)] && $::env(SIGNOFF_EDITS) ne ""} {
    source $::env(SIGNOFF_EDITS)
}

set block [ord::get_db_block]
set stage $::env(SIGNOFF_STAGE)
set start 0.54
set margin 0.005

# ----------------------------------------------------------------------------
# Cells, taps and macros over the core
# ----------------------------------------------------------------------------

# Fill and decap are left out, so the final figure compares with the
# floorplan's.
set used 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr count
}
set core  [$block getCoreArea]
set share [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "%s: %d instances, utilization %.2f %%" $stage $count [expr {100 * $share}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The floorplan must start at the specification's utilization. The final
# figure is reported and has no limit of its own.
if {$count == 0} {
    set verdict FAIL
    set line "$stage has no instances"
} elseif {$stage eq "floorplan"} {
    set verdict [expr {abs($share - $start) <= $margin ? "PASS" : "FAIL"}]
    set line [format "floorplan %.2f %% (start %.0f %% within %.1f points)" \
                  [expr {100 * $share}] [expr {100 * $start}] [expr {100 * $margin}]]
} else {
    set verdict PASS
    set line [format "final %.2f %%" [expr {100 * $share}]]
}
puts "$verdict utilization: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict ne "PASS"}]
