# ============================================================================
# clock_tree.tcl: insertion delay and skew from the clock reports
# ============================================================================

# Each report holds, for each clock, a row over all its flop and SRAM clock
# pins with the earliest and latest arrival and their spread, in ps at the
# slow corner.
set max_insertion 350.0
set max_skew      80.0
lassign $argv result_file
set reports [lrange $argv 1 end]

set faults {}
set worst_insertion {0 ""}
set worst_skew {0 ""}
foreach report $reports {
    set mode [regsub {^clock_(.*)\.rpt$} [file tail $report] {\1}]
    if {[catch {open $report} file]} {
        lappend faults "no report $report"
        continue
    }
    set rows [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(flops|srams|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> clock sinks count earliest latest spread]} {
            dict set rows $clock $sinks [list $count $latest $spread]
        }
    }
    close $file

    # Both clocks must appear, and the core clock must reach the SRAMs
    foreach clock {core_clk fab_clk} {
        if {![dict exists $rows $clock all]} {
            lappend faults "$mode: no row for $clock"
            continue
        }
        lassign [dict get $rows $clock all] count latest spread
        puts [format "%-6s %-9s %6d pins, insertion %6.1f ps, skew %5.1f ps" $mode $clock $count $latest $spread]
        if {$latest > [lindex $worst_insertion 0]} {
            set worst_insertion [list $latest "$clock $mode"]
        }
        if {$spread > [lindex $worst_skew 0]} {
            set worst_skew [list $spread "$clock $mode"]
        }
        if {$latest > $max_insertion} {
            lappend faults "$mode $clock insertion $latest ps"
        }
        if {$spread > $max_skew} {
            lappend faults "$mode $clock skew $spread ps"
        }
    }
    if {![dict exists $rows core_clk srams] || [lindex [dict get $rows core_clk srams] 0] == 0} {
        lappend faults "$mode: no SRAM clock pins on core_clk"
    }
}
if {[llength $reports] == 0} {
    lappend faults "no reports given"
}

set line [format "insertion at most %.1f ps (%s), skew at most %.1f ps (%s), limits %.0f and %.0f ps" \
              {*}$worst_insertion {*}$worst_skew $max_insertion $max_skew]
if {[llength $faults] > 0} {
    set verdict FAIL
    set line "[join $faults {, }]; $line"
} else {
    set verdict PASS
}
puts "$verdict clock_tree: $line"
set out [open $result_file a]
puts $out "$verdict $line"
close $out
exit [expr {$verdict ne "PASS"}]
