# ============================================================================
# slvt_share.tcl: SLVT share of the standard cells
# ============================================================================

read_db $::env(SIGNOFF_DB)
if {[info exists ::env(SIGNOFF_EDITS)] && $::env(SIGNOFF_EDITS) ne ""} {
    source $::env(SIGNOFF_EDITS)
}

set block [ord::get_db_block]
set limit 0.25

# ----------------------------------------------------------------------------
# Counts by flavor
# ----------------------------------------------------------------------------

# The share is taken over the logic cells. Fill, decap and taps carry no
# function, and the flow places fill in every flavor, so they are counted
# apart.
set logic    [dict create R 0 L 0 SL 0]
set physical [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        error "slvt_share: [$inst getName] has a cell of no known flavor, [$master getName]"
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr physical $flavor
    } else {
        dict incr logic $flavor
    }
}

puts [format "%-10s %8s %8s %8s" cells RVT LVT SLVT]
puts [format "%-10s %8d %8d %8d" logic {*}[dict values $logic]]
puts [format "%-10s %8d %8d %8d" physical {*}[dict values $physical]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set total [expr {[dict get $logic R] + [dict get $logic L] + [dict get $logic SL]}]
set every [expr {$total + [dict get $physical R] + [dict get $physical L] + [dict get $physical SL]}]
if {$total == 0} {
    set verdict FAIL
    set line "no logic cells found"
} else {
    set share [expr {double([dict get $logic SL]) / $total}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    set line [format "%.2f %% of %d logic cells are SLVT (%.2f %% of all %d cells, limit %.0f %%)" \
                  [expr {100 * $share}] $total \
                  [expr {100.0 * ([dict get $logic SL] + [dict get $physical SL]) / $every}] $every \
                  [expr {100 * $limit}]]
}
puts "$verdict slvt_share: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict ne "PASS"}]
