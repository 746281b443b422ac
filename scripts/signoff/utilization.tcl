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
if {![info exists ::env(SIGNOFF_MARGIN)] || ![string is double -strict $::env(SIGNOFF_MARGIN)]} {
    puts "FAIL utilization: no margin in points for this block"
    exit 1
}
set margin [expr {$::env(SIGNOFF_MARGIN) / 100.0}]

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

# The floorplan must start at the specification's utilization, unless
# signoff/misses.txt lists this very figure for this block, which is the
# top cell of the database. The final figure is reported and has no limit
# of its own.
set figure [format "%.2f" [expr {100 * $share}]]
set design [$block getName]
set listing {}
set misses [file join [file dirname [info script]] .. .. signoff misses.txt]
if {[file exists $misses]} {
    set file [open $misses]
    foreach row [split [read $file] \n] {
        if {[regexp {^utilization\s+floorplan\s+(\S+)\s+(\S+)\s+(.+)$} $row -> listed_figure listed_design reason] &&
            $listed_design eq $design} {
            set listing [list $listed_figure $reason]
        }
    }
    close $file
}
if {$count == 0} {
    set verdict FAIL
    set line "$stage has no instances"
} elseif {$stage eq "floorplan"} {
    set met [expr {abs($share - $start) <= $margin}]
    set line [format "floorplan %s %% (start %.0f %% within %.1f points)" $figure [expr {100 * $start}] [expr {100 * $margin}]]
    if {$met && [llength $listing] == 0} {
        set verdict PASS
    } elseif {!$met && [llength $listing] == 2 && [lindex $listing 0] eq $figure} {
        set verdict MISS
        append line ", listed in signoff/misses.txt for $design"
    } else {
        set verdict FAIL
        if {$met} {
            append line [format ", but a miss is listed at %s %%" [lindex $listing 0]]
        }
    }
} else {
    set verdict PASS
    set line "final $figure %"
}
puts "$verdict utilization: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict eq "FAIL"}]
