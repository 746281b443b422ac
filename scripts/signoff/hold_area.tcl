# ============================================================================
# hold_area.tcl: hold-buffer share of standard-cell area
# ============================================================================

read_db $::env(SIGNOFF_DB)
if {[info exists ::env(SIGNOFF_EDITS)] && $::env(SIGNOFF_EDITS) ne ""} {
    source $::env(SIGNOFF_EDITS)
}

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set limit 0.10

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. Standard-cell area counts taps
# but no fill or decap, and no macro.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters [$master getName]
    }
}

puts [format "standard cells %.1f um2, hold buffers %d of %.1f um2" $cell_area $hold_count $hold_area]
dict for {name count} $masters {
    puts [format "  %-24s %6d" $name $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# No hold buffer at all more likely means that their names changed than
# that hold needed no repair, so it fails until checked.
if {$hold_count == 0 || $cell_area == 0} {
    set verdict FAIL
    set line "no instance named hold<N> among [format %.1f $cell_area] um2 of cells"
} else {
    set share [expr {$hold_area / $cell_area}]
    set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
    set line [format "%.2f %% of standard-cell area (%d buffers, %.1f of %.1f um2, limit under %.0f %%)" \
                  [expr {100 * $share}] $hold_count $hold_area $cell_area [expr {100 * $limit}]]
}
puts "$verdict hold_area: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict ne "PASS"}]
