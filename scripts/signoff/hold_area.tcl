# ============================================================================
# hold_area.tcl: hold-buffer share of standard-cell area
# ============================================================================

source [file join [file dirname [info script]] .. .. flow $::env(FLOW_DESIGN).cfg.tcl]

read_db $::env(SIGNOFF_DB)
if {[info exists ::env(SIGNOFF_EDITS)] && $::env(SIGNOFF_EDITS) ne ""} {
    source $::env(SIGNOFF_EDITS)
}

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set limit 0.10

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Every buffer between a reset pin and its synchronizer counts as a hold
# buffer, since the pin has no other load and shift mode times it with a
# hold check. The placement puts two there, and hold repair may add more.
# A reset pin is an input whose buffers lead only to the data pins of
# synchronizer first stages.
set reset_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers {}
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend loads [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set sync_loads [lsearch -all -inline -glob $loads $sync_first_stage/D]
    if {[llength $loads] > 0 && [llength $sync_loads] == [llength $loads]} {
        dict set reset_buffers [$bterm getName] $buffers
    }
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. Standard-cell area counts taps
# but no fill or decap, and no macro.
set reset_names [dict create]
dict for {pin buffers} $reset_buffers {
    foreach inst $buffers {
        dict set reset_names [$inst getName] $pin
    }
}
set cell_area 0.0
set kinds [dict create repair {0 0.0} reset {0 0.0}]
set repair_on_reset 0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set repair [regexp {^hold\d+$} [$inst getName]]
    set reset [dict exists $reset_names [$inst getName]]
    if {$repair && $reset} {
        incr repair_on_reset
    }
    if {!$repair && !$reset} {
        continue
    }
    set kind [expr {$repair ? "repair" : "reset"}]
    lassign [dict get $kinds $kind] count sum
    dict set kinds $kind [list [incr count] [expr {$sum + $area}]]
    dict incr masters [$master getName]
}
lassign [dict get $kinds repair] repair_count repair_area
lassign [dict get $kinds reset] reset_count reset_area
set hold_count [expr {$repair_count + $reset_count}]
set hold_area  [expr {$repair_area + $reset_area}]

puts [format "standard cells %.1f um2, hold buffers %d of %.1f um2" $cell_area $hold_count $hold_area]
puts [format "  %-24s %6d %9.1f um2, %d of them behind a reset pin" "hold repair (hold<N>)" $repair_count $repair_area $repair_on_reset]
puts [format "  %-24s %6d %9.1f um2" "placed on the reset pins" $reset_count $reset_area]
dict for {pin buffers} $reset_buffers {
    puts [format "  %-24s %6d  %s" "reset pin $pin" [llength $buffers] [join [lmap inst $buffers {$inst getName}]]]
}
dict for {name count} $masters {
    puts [format "  %-24s %6d" $name $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# No hold buffer at all more likely means that their names changed than
# that hold needed no repair, so it fails until checked.
if {$repair_count == 0 || $cell_area == 0} {
    set verdict FAIL
    set line "no instance named hold<N> among [format %.1f $cell_area] um2 of cells"
} elseif {[dict size $reset_buffers] == 0} {
    set verdict FAIL
    set line "no input pin leads to a synchronizer, so the reset pins' buffers were not found"
} else {
    set share [expr {$hold_area / $cell_area}]
    set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
    set line [format "%.2f %% of standard-cell area (%d buffers, %d from hold repair and %d on the reset pins, %.1f of %.1f um2, limit under %.0f %%)" \
                  [expr {100 * $share}] $hold_count $repair_count $reset_count $hold_area $cell_area [expr {100 * $limit}]]
}
puts "$verdict hold_area: $line"
set result [open $::env(SIGNOFF_RESULT) a]
puts $result "$verdict $line"
close $result
exit [expr {$verdict ne "PASS"}]
