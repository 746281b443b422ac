# ============================================================================
# clock_tree.tcl: insertion delay and skew from the clock reports
# ============================================================================

# Each report holds, for each corner and clock, a row over all its flop and
# SRAM clock pins with the earliest and latest arrival and their spread, in
# ps, and a count of the clock pins that no clock reaches. The limits apply
# at the slow corner, and the fast corner's rows must be there too.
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
    set unclocked [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(SS|FF)\s+(flops|srams|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> clock corner sinks count earliest latest spread]} {
            dict set rows $corner $clock $sinks [list $count $latest $spread]
        } elseif {[regexp {^unclocked\s+(SS|FF)\s+-\s+(\d+)\s*$} $line -> corner count]} {
            dict set unclocked $corner $count
        }
    }
    close $file

    # Both clocks must appear at both corners, and the core clock must reach
    # the SRAMs
    foreach corner {SS FF} {
        foreach clock {core_clk fab_clk} {
            if {![dict exists $rows $corner $clock all]} {
                lappend faults "$mode: no row for $clock at $corner"
                continue
            }
            lassign [dict get $rows $corner $clock all] count latest spread
            puts [format "%-6s %-9s %-2s %6d pins, insertion %6.1f ps, skew %5.1f ps" $mode $clock $corner $count $latest $spread]
            if {$corner ne "SS"} {
                continue
            }
            if {$latest > [lindex $worst_insertion 0]} {
                set worst_insertion [list $latest "$clock $mode"]
            }
            if {$spread > [lindex $worst_skew 0]} {
                set worst_skew [list $spread "$clock $mode"]
            }
            if {$latest > $max_insertion} {
                lappend faults "$mode $clock insertion $latest ps at SS"
            }
            if {$spread > $max_skew} {
                lappend faults "$mode $clock skew $spread ps at SS"
            }
        }
        if {![dict exists $rows $corner core_clk srams] || [lindex [dict get $rows $corner core_clk srams] 0] == 0} {
            lappend faults "$mode: no SRAM clock pins on core_clk at $corner"
        }
        if {![dict exists $unclocked $corner]} {
            lappend faults "$mode: no count of unclocked pins at $corner"
        } elseif {[dict get $unclocked $corner] > 0} {
            lappend faults "$mode: [dict get $unclocked $corner] clock pins unclocked at $corner"
        }
    }
}
if {[llength $reports] == 0} {
    lappend faults "no reports given"
}

set line [format "insertion at most %.1f ps (%s), skew at most %.1f ps (%s) at SS, limits %.0f and %.0f ps" \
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
