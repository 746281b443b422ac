# ============================================================================
# clock_tree.tcl: insertion delay and skew from the clock reports
# ============================================================================

# Each report holds, for each corner and clock, a row over all its flop and
# SRAM clock pins with the earliest and latest arrival and their spread, in
# ps, rows that split them into flops and SRAM pins and into gated and
# ungated sinks, and a count of the clock pins that no clock reaches. The
# limits apply at the slow corner, and the fast corner's rows must be there
# too. Every SRAM clock pin of the block must be on the core clock.
set max_insertion 350.0
set max_skew      80.0
lassign $argv result_file sram_pins
set reports [lrange $argv 2 end]

# A block whose layout settings bound the clock gates in series above a
# sink (max_gates_in_series) is judged on the reports' count of them too.
set faults {}
set max_gates ""
if {![info exists env(FLOW_DESIGN)]} {
    lappend faults "no FLOW_DESIGN to find the block's layout settings"
} else {
    set settings [file join [file dirname [info script]] .. .. flow $env(FLOW_DESIGN).cfg.tcl]
    set config [interp create]
    if {[catch {$config eval [list source $settings]} message]} {
        lappend faults "layout settings $settings unread: $message"
    } elseif {[$config eval {info exists max_gates_in_series}]} {
        set max_gates [$config eval {set max_gates_in_series}]
        if {![string is integer -strict $max_gates] || $max_gates < 0} {
            lappend faults "max_gates_in_series '$max_gates' is no count"
        }
    }
    interp delete $config
}

# Count of a group, zero when the report gives it no row
proc group_count {rows corner clock group} {
    if {[dict exists $rows $corner $clock $group]} {
        return [lindex [dict get $rows $corner $clock $group] 0]
    }
    return 0
}

set worst_insertion {0 ""}
set worst_skew {0 ""}
set sinks ""
set most_gates {-1 ""}
if {![string is integer -strict $sram_pins] || $sram_pins <= 0} {
    lappend faults "no count of the block's SRAM clock pins given"
}
foreach report $reports {
    set mode [regsub {^clock_(.*)\.rpt$} [file tail $report] {\1}]
    if {[catch {open $report} file]} {
        lappend faults "no report $report"
        continue
    }
    set rows [dict create]
    set unclocked [dict create]
    set gates_above [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(SS|FF)\s+(flops|srams|gated|ungated|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$} $line -> clock corner group count earliest latest spread]} {
            dict set rows $corner $clock $group [list $count $latest $spread]
        } elseif {[regexp {^unclocked\s+(SS|FF)\s+-\s+(\d+)\s*$} $line -> corner count]} {
            dict set unclocked $corner $count
        } elseif {[regexp {^gates_above\s+(SS|FF)\s+most\s+(\d+)\s+(\d+) sinks, such as (\S+)$} $line -> corner count behind example]} {
            dict set gates_above $corner [list $count $behind $example]
        }
    }
    close $file

    # Both clocks must appear at both corners, their groups must add up to
    # all their sinks, and the core clock must reach every SRAM clock pin
    foreach corner {SS FF} {
        foreach clock {core_clk fab_clk} {
            if {![dict exists $rows $corner $clock all]} {
                lappend faults "$mode: no row for $clock at $corner"
                continue
            }
            lassign [dict get $rows $corner $clock all] count latest spread
            set line [format "%-6s %-9s %-2s %6d pins, insertion %6.1f ps, skew %5.1f ps" $mode $clock $corner $count $latest $spread]
            foreach group {flops srams gated ungated} {
                if {[dict exists $rows $corner $clock $group]} {
                    lassign [dict get $rows $corner $clock $group] size group_latest group_spread
                    append line [format "; %s %d, %.1f and %.1f ps" $group $size $group_latest $group_spread]
                }
            }
            puts $line
            set flops [group_count $rows $corner $clock flops]
            set srams [group_count $rows $corner $clock srams]
            set gated [group_count $rows $corner $clock gated]
            set ungated [group_count $rows $corner $clock ungated]
            if {$flops + $srams != $count} {
                lappend faults "$mode $clock at $corner: $flops flops and $srams SRAM pins against $count sinks"
            }
            if {$gated + $ungated != $count} {
                lappend faults "$mode $clock at $corner: $gated gated and $ungated ungated against $count sinks"
            }
            if {$corner ne "SS"} {
                continue
            }
            if {$mode eq "func"} {
                dict set sinks $clock [list $flops $srams]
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
        set core_srams [group_count $rows $corner core_clk srams]
        if {$core_srams == 0} {
            lappend faults "$mode: no SRAM clock pins on core_clk at $corner"
        } elseif {$core_srams != $sram_pins} {
            lappend faults "$mode: $core_srams SRAM clock pins on core_clk at $corner, not $sram_pins"
        }
        if {![dict exists $unclocked $corner]} {
            lappend faults "$mode: no count of unclocked pins at $corner"
        } elseif {[dict get $unclocked $corner] > 0} {
            lappend faults "$mode: [dict get $unclocked $corner] clock pins unclocked at $corner"
        }

        # Clock gates in series, judged where the block sets a bound
        if {![dict exists $gates_above $corner]} {
            if {$max_gates ne ""} {
                lappend faults "$mode: no count of clock gates above a sink at $corner"
            }
            continue
        }
        lassign [dict get $gates_above $corner] count behind example
        if {$count > [lindex $most_gates 0]} {
            set most_gates [list $count "$behind sinks in $mode, such as $example"]
        }
        if {$max_gates ne "" && $count > $max_gates} {
            lappend faults "$mode: $count clock gates in series above $behind sinks at $corner, such as $example, limit $max_gates"
        }
    }
}
if {[llength $reports] == 0} {
    lappend faults "no reports given"
}

set line [format "insertion at most %.1f ps (%s), skew at most %.1f ps (%s) at SS, limits %.0f and %.0f ps" \
              {*}$worst_insertion {*}$worst_skew $max_insertion $max_skew]
if {[dict exists $sinks core_clk] && [dict exists $sinks fab_clk]} {
    lassign [dict get $sinks core_clk] core_flops core_srams
    lassign [dict get $sinks fab_clk] fab_flops
    append line [format ", over %d flops and %d SRAM clock pins" [expr {$core_flops + $fab_flops}] $core_srams]
}
if {[lindex $most_gates 0] >= 0} {
    append line [format ", clock gates in series at most %d (%s, limit %s)" [lindex $most_gates 0] [lindex $most_gates 1] \
                     [expr {$max_gates eq "" ? "none" : $max_gates}]]
}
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
