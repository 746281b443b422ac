# ============================================================================
# power.tcl: idle and workload power by group
# ============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $flow_out/final.odb
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef -corner slow $::env(POWER_SPEF)

set block [ord::get_db_block]
set work  $::env(POWER_DIR)

# ----------------------------------------------------------------------------
# Activity on every cell pin
# ----------------------------------------------------------------------------

# The simulator records the nets of the block's own scope, but the timer
# takes SAIF activity only at the pins of an instance. Each pin therefore
# gets the record of the net on it, in a copy of the file.
proc saif_name {name} {
    return [regsub -all {([^A-Za-z0-9_])} [string map {\\ ""} $name] {\\\1}]
}

proc pin_saif {saif copy} {
    global block
    set file [open $saif]
    set text [read $file]
    close $file
    if {![regexp {\(DURATION (\d+)\)} $text -> duration]} {
        error "power: $saif has no duration"
    }
    set start [string first "(INSTANCE dut\n(NET\n" $text]
    if {$start < 0} {
        error "power: $saif has no scope dut"
    }
    set nets [dict create]
    foreach line [split [string range $text $start [string first "\n)\n" $text $start]] \n] {
        if {[regexp {^\((\S+) (\(T0 .*\))\)$} $line -> name record]} {
            dict set nets [string map {\\ ""} $name] $record
        }
    }

    set out [open $copy w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)"
    puts $out "(INSTANCE $::env(POWER_BENCH)\n(INSTANCE dut"
    set pins 0
    set found 0
    foreach inst [$block getInsts] {
        set lines {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            set key [string map {\\ ""} [$net getName]]
            if {[dict exists $nets $key]} {
                incr found
                lappend lines "([[$iterm getMTerm] getName] [dict get $nets $key])"
            }
        }
        if {[llength $lines] > 0} {
            puts $out "(INSTANCE [saif_name [$inst getName]]\n(NET\n[join $lines \n]\n)\n)"
        }
    }
    puts $out ")\n)\n)"
    close $out
    puts [format "activity: %d of %d cell pins on recorded nets (%.1f %%)" $found $pins [expr {100.0 * $found / $pins}]]
    return [expr {double($found) / $pins}]
}

# ----------------------------------------------------------------------------
# Window of each run
# ----------------------------------------------------------------------------

# The test and window come from the run's log on the final netlist, and the
# window must be as long as the activity that the run recorded.
proc run_window {name saif} {
    global work
    set file [open $work/gate_$name.log]
    set text [read $file]
    close $file
    if {![regexp -line {^INFO test (\S+)} $text -> test] ||
        ![regexp -line {^FIGURE window_start_ns (\d+)$} $text -> start] ||
        ![regexp -line {^POWER WINDOW END ([\d.]+) ns$} $text -> end]} {
        error "power: gate_$name.log gives no test or window"
    }
    set file [open $saif]
    set head [read $file 4096]
    close $file
    if {![regexp {\(DURATION (\d+)\)} $head -> duration]} {
        error "power: $saif has no duration"
    }
    if {abs(($end - $start) * 1000 - $duration) > 1} {
        error "power: $name window $start to $end ns against $duration ps of activity"
    }
    return [list $test $start [expr {round($end)}]]
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

# Each group's internal, switching, leakage and total power in mW, at the
# slow corner, with the standard cells as the total less the macro and pad
# groups. Every window must give activity to 95% of the cell pins.
proc window_power {name saif} {
    global work
    set covered [pin_saif $saif $work/$name.pins.saif]
    if {$covered < 0.95} {
        error [format "power: %s activity covers %.1f %% of the cell pins" $name [expr {100 * $covered}]]
    }
    read_saif -scope $::env(POWER_BENCH)/dut $work/$name.pins.saif
    report_activity_annotation
    report_power -corner slow -digits 4 > $work/$name.power.rpt
    set file [open $work/$name.power.rpt]
    set text [read $file]
    close $file
    puts $text

    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {1e3 * $value}}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "power: no $group line in the power report of $name"
        }
    }
    set cells {}
    foreach total [dict get $groups Total] macro [dict get $groups Macro] pad [dict get $groups Pad] {
        lappend cells [expr {$total - $macro - $pad}]
    }
    dict set groups Cells $cells
    return $groups
}

set runs [dict create]
foreach name {idle workload} saif [list $::env(POWER_IDLE_SAIF) $::env(POWER_LOAD_SAIF)] {
    dict set runs $name window [run_window $name $saif]
    dict set runs $name groups [window_power $name $saif]
}

# ----------------------------------------------------------------------------
# Split by group
# ----------------------------------------------------------------------------

# The clock group holds the tree's buffers and the clock gates, and the
# SRAM group the macros, apart from the standard cells.
set report [open $work/power.rpt w]
set lines [list \
    "Power at SS in mW over the window of each run, from its activity on the final netlist." \
    "Every figure is an estimate, because the SRAMs are abstract models." \
    "The cells column is the standard-cell total, which the idle limit applies to." \
    "" \
    [format "%-10s %-10s %8s %8s %11s %14s %8s %8s %8s" window test start_ns end_ns sequential combinational clock cells srams]]
foreach name {idle workload} {
    set groups [dict get $runs $name groups]
    set totals [lmap group {Sequential Combinational Clock Cells Macro} {lindex [dict get $groups $group] 3}]
    lappend lines [format "%-10s %-10s %8d %8d %11.3f %14.3f %8.3f %8.3f %8.3f" $name {*}[dict get $runs $name window] {*}$totals]
}
lappend lines "" "Standard cells by component:" [format "%-10s %10s %10s %10s %10s" window internal switching leakage total]
foreach name {idle workload} {
    lappend lines [format "%-10s %10.3f %10.3f %10.3f %10.3f" $name {*}[dict get $runs $name groups Cells]]
}
foreach line $lines {
    puts $report $line
    puts $line
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The idle share is judged on every block. A block without a full-load
# bound (none) gets its full load reported and not judged.
set limit 0.15
set idle [lindex [dict get $runs idle groups Cells] 3]
set load [lindex [dict get $runs workload groups Cells] 3]
set share [expr {$idle / $load}]
set load_limit $::env(POWER_LOAD_LIMIT_MW)
set lines [list \
    [list [expr {$share <= $limit ? "PASS" : "FAIL"}] \
         [format "idle %.1f %% of full load, %.3f mW against %.3f mW (limit %.0f %%, parasitics %s)" \
              [expr {100 * $share}] $idle $load [expr {100 * $limit}] $::env(POWER_SPEF)]]]
if {$load_limit eq "none"} {
    lappend lines [list N/A [format "full load %.3f mW, not judged: the block has no full-load bound, so idle is judged alone" $load]]
} elseif {[string is double -strict $load_limit]} {
    lappend lines [list [expr {$load <= $load_limit ? "PASS" : "FAIL"}] \
                       [format "full load %.3f mW against the limit of %.2f mW" $load $load_limit]]
} else {
    lappend lines [list FAIL [format "full load %.3f mW, and no full-load bound is set for this grade" $load]]
}
set failed 0
set result [open $::env(SIGNOFF_RESULT) a]
foreach entry $lines {
    lassign $entry verdict line
    puts "$verdict power: $line"
    puts $result "$verdict $line"
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
close $result
exit $failed
