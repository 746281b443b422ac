# ============================================================================
# power.tcl: standard-cell power of the idle and workload windows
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
    puts $out "(INSTANCE wakefield_dq_tb\n(INSTANCE dut"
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
# Power of each window
# ----------------------------------------------------------------------------

# Standard-cell power is the total less the macro and pad groups, at the
# slow corner. Every window must give activity to 95% of the cell pins.
proc cell_power {name saif} {
    global work
    set covered [pin_saif $saif $work/$name.pins.saif]
    if {$covered < 0.95} {
        error [format "power: %s activity covers %.1f %% of the cell pins" $name [expr {100 * $covered}]]
    }
    read_saif -scope wakefield_dq_tb/dut $work/$name.pins.saif
    report_activity_annotation
    report_power -corner slow > $work/$name.power.rpt
    set file [open $work/$name.power.rpt]
    set text [read $file]
    close $file
    puts $text

    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Total Macro Pad} {
        if {![dict exists $groups $group]} {
            error "power: no $group line in the power report of $name"
        }
    }
    set cells {}
    foreach index {0 1 2 3} {
        lappend cells [expr {1e3 * ([lindex [dict get $groups Total] $index] -
                                    [lindex [dict get $groups Macro] $index] -
                                    [lindex [dict get $groups Pad] $index])}]
    }
    return $cells
}

set idle [cell_power idle $::env(POWER_IDLE_SAIF)]
set load [cell_power workload $::env(POWER_LOAD_SAIF)]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set limit 0.15
set share [expr {[lindex $idle 3] / [lindex $load 3]}]
puts [format "%-10s %10s %10s %10s %10s" window internal switching leakage total]
foreach name {idle workload} values [list $idle $load] {
    puts [format "%-10s %10.3f %10.3f %10.3f %10.3f mW" $name {*}$values]
}
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
set line [format "idle %.1f %% of full load, %.3f mW against %.3f mW (limit %.0f %%, parasitics %s)" \
              [expr {100 * $share}] [lindex $idle 3] [lindex $load 3] [expr {100 * $limit}] $::env(POWER_SPEF)]
puts "$verdict power: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict ne "PASS"}]
