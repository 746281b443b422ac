# ============================================================================
# metal_eco.tcl: metal-only functional patch of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set started [clock seconds]
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
set reports $flow_out/reports
set block [ord::get_db_block]
file mkdir $reports
set summary [open $reports/metal_eco.rpt w]

proc note {text} {
    global summary
    puts $text
    puts $summary $text
    flush $summary
}

# ----------------------------------------------------------------------------
# Base as read
# ----------------------------------------------------------------------------

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set base_cells [dict create]
set base_pins [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        dict set base_pins [$inst getName]/[[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}
set base_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set base_wires [$net getName] [wire_print $net]
    }
}
note "ECO base: [dict size $base_cells] cells, [dict size $base_wires] signal nets"

# Every cell must keep its master, place, orientation and status, and none
# may be added or removed. Returns the count of differences.
proc compare_cells {stage} {
    global block base_cells
    set seen [dict create]
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $base_cells $name]} {
            lappend added $name
            continue
        }
        set before [dict get $base_cells $name]
        set after  [cell_state $inst]
        if {[lindex $before 0] ne [lindex $after 0]} {
            lappend resized $name
        } elseif {$before ne $after} {
            lappend moved $name
        }
    }
    set removed {}
    foreach name [dict keys $base_cells] {
        if {![dict exists $seen $name]} {
            lappend removed $name
        }
    }
    note [format "ECO cells %-8s %d added, %d removed, %d resized, %d moved" $stage \
              [llength $added] [llength $removed] [llength $resized] [llength $moved]]
    foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
        foreach name [lrange $names 0 9] {
            note "  $kind $name"
        }
    }
    return [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
}

# ----------------------------------------------------------------------------
# Patch edits
# ----------------------------------------------------------------------------

read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -start_incremental
foreach edits $::env(ECO_PATCH) {
    source $edits
}
if {[compare_cells edits] > 0} {
    close $summary
    error "ECO: the edits change cells, which a metal-only patch may not"
}

# A net that the edits left without any pin, such as the idle output of a
# revision tie, would read as an undriven net, so it goes.
set kept {}
foreach net $eco_touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        note "ECO edits: net [$net getName] left without pins is removed"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set eco_touched $kept

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets the logic through a buffer. An input that the base left
# unread has none, so a patch that reads it gets the free spare buffer
# nearest to the pin.
proc free_buffers {} {
    global block
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]
            || ![string match BUFx2_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest_free_buffer {x y} {
    set best ""
    set best_distance 0
    foreach inst [free_buffers] {
        lassign [$inst getLocation] place_x place_y
        set gap [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    return [list $best $best_distance]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net ni $eco_touched} {
        continue
    }
    set loads [$net getITerms]
    set buffered 0
    foreach iterm $loads {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || [llength $loads] == 0} {
        continue
    }
    set box [$bterm getBBox]
    lassign [nearest_free_buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        buffer distance
    if {$buffer eq ""} {
        error "ECO: no free spare buffer for the port [$bterm getName]"
    }
    incr port_buffers
    eco_new_net eco_port_$port_buffers
    set inner $::eco_net(eco_port_$port_buffers)
    foreach iterm $loads {
        eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $inner
    }
    eco_connect [$buffer getName] A $net
    eco_connect [$buffer getName] Y $inner
    note [format "ECO port: %s behind %s, %.2f um from the pin" [$buffer getName] [$bterm getName] \
              [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# Antennas are cured by metal bridges alone, since any other cure would add
# cells to a metal-only change.
proc route_touched {stage nets} {
    global reports
    set unwired 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    note "ECO $stage: wires of $unwired of [llength $nets] touched nets removed"
    global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt
    detailed_route -output_drc $reports/metal_eco_drc.rpt -bridge_antennas -verbose 1
    check_antennas -report_file $reports/metal_eco_antennas.rpt
}

route_touched patch $eco_touched

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Inputs of registers, clock gates and macros on touched nets are the ends
# of the patch paths. Clock pins and tied pins are left out.
proc patch_endpoints {} {
    global eco_touched
    set ends {}
    foreach net $eco_touched {
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG|fakeregfile)} $master]
                && $pin ni {CLK rclk wclk}} {
                lappend ends $iterm
            }
        }
    }
    return [lsort -unique $ends]
}

set mode_sdc [dict create shift $::env(SHIFT_SDC) func $::env(FUNC_SDC)]

# Exceptions on ports outlast a new read of the constraints, so they are
# taken back before each mode, as in the repair stage.
proc read_mode {mode period} {
    global mode_sdc
    if {$period ne ""} {
        set ::env(CORE_PERIOD_PS) $period
    }
    unset_path_exceptions -from [all_inputs]
    read_constraints [dict get $mode_sdc $mode]
}

proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc endpoint_slack {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc failing_endpoints {corner delay} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            incr count
        }
    }
    return $count
}

# Times the block in each mode and the patch ends one by one. Returns the
# failing checks of the block and the patch ends that miss hold.
proc time_patch {stage} {
    global flow_out reports eco_touched
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $flow_out/final.spef
    set spef $flow_out/final.spef
    set ends [patch_endpoints]
    set rows {}
    set end_rows {}
    set failing 0
    set hold_misses [dict create]
    set touched_names {}
    foreach net $eco_touched {
        lappend touched_names [string map {[ \\[ ] \\]} [$net getName]]
    }
    set report $reports/metal_eco_$stage.rpt
    file delete $report
    set modes {}
    foreach period $::env(GRADE_PERIODS_PS) {
        lappend modes func $period
    }
    lappend modes shift ""
    foreach {mode period} $modes {
        set label [expr {$period eq "" ? $mode : "$mode@$period"}]
        read_parasitics $spef
        read_mode $mode $period
        read_parasitics $spef
        foreach {check corner delay} {setup slow max hold fast min} {
            set count [failing_endpoints $corner $delay]
            lappend rows [format "%-11s %-6s %-6s %10.1f %12.1f %8d" $label $corner $check \
                              [worst_slack -$delay -corner $corner] \
                              [total_negative_slack -$delay -corner $corner] $count]
            incr failing $count
        }
        foreach iterm $ends {
            set pin [sta::db_to_sta_pin $iterm]
            set name [get_full_name $pin]
            set setup [endpoint_slack $pin max slow]
            set hold  [endpoint_slack $pin min fast]
            lappend end_rows [format "%-11s %-56s %10s %10s" $label $name \
                                  [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
                                  [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
            if {$hold ne "" && $hold < 0} {
                if {[dict exists $hold_misses $iterm]} {
                    dict set hold_misses $iterm [expr {min($hold, [dict get $hold_misses $iterm])}]
                } else {
                    dict set hold_misses $iterm $hold
                }
            }
        }
        set nets [get_nets $touched_names]
        set file [open $report a]
        puts $file "== $label: worst paths through the touched nets\n"
        close $file
        report_checks -through $nets -corner slow -path_delay max -group_path_count 1 >> $report
        report_checks -through $nets -corner fast -path_delay min -group_path_count 1 >> $report
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    }
    note "\nECO timing $stage (ps)\n"
    note [format "%-11s %-6s %-6s %10s %12s %8s" mode corner check worst total failing]
    note [join $rows \n]
    note "\nECO patch ends $stage (ps): setup at slow, hold at fast\n"
    note [format "%-11s %-56s %10s %10s" mode end setup hold]
    note [join $end_rows \n]
    note "failing $failing, patch ends missing hold [dict size $hold_misses]"
    return [list $failing $hold_misses]
}

lassign [time_patch routed] failing hold_misses

# ----------------------------------------------------------------------------
# Hold repair by spare buffers
# ----------------------------------------------------------------------------

# A patch end that misses hold gets spare buffers ahead of it, the nearest
# free ones, wired in metal like the rest of the patch. One buffer and its
# wire give about 10 ps at the fast corner, so a miss takes one buffer for
# each 10 ps.
set hold_step 10.0

proc insert_hold_buffer {iterm index} {
    lassign [[$iterm getInst] getLocation] x y
    lassign [nearest_free_buffer $x $y] best best_distance
    if {$best eq ""} {
        error "ECO: no free spare buffer for the hold miss at [[$iterm getInst] getName]"
    }
    set end [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set old [$iterm getNet]
    set tie [[$best findITerm A] getNet]
    eco_new_net eco_hold_$index
    set net $::eco_net(eco_hold_$index)
    eco_connect [$best getName] A $old
    eco_connect [$best getName] Y $net
    eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net
    lappend ::hold_nets $old $net $tie
    note [format "ECO hold: %s ahead of %s, %.2f um away" [$best getName] $end \
              [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

set round 0
set buffers 0
while {[dict size $hold_misses] > 0 && $round < 4} {
    incr round
    global_route -start_incremental
    set hold_nets {}
    foreach {iterm slack} $hold_misses {
        set count [expr {max(1, int(ceil(-$slack / $hold_step)))}]
        for {set n 0} {$n < $count} {incr n} {
            incr buffers
            insert_hold_buffer $iterm $buffers
        }
    }
    route_touched hold_$round [lsort -unique [lsearch -all -inline -not -exact $hold_nets NULL]]
    lassign [time_patch hold_$round] failing hold_misses
}
note "ECO hold: $buffers spare buffers in $round rounds"

# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set violations 0
foreach report {metal_eco_drc.rpt metal_eco_antennas.rpt} {
    if {![file exists $reports/$report]} {
        error "ECO: no $report"
    }
    incr violations [file size $reports/$report]
}
note "ECO routing: $unrouted nets unrouted, router and antenna reports of $violations bytes"
set faults [expr {$unrouted > 0 || $violations > 0}]
set changed_cells [compare_cells routed]

# Connections that differ from the base, by the kind of cell
set spare_pins 0
set other_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[dict exists $base_pins $key] && [dict get $base_pins $key] eq $now} {
            continue
        }
        if {[string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} {
            incr spare_pins
        } else {
            lappend other_pins "$key [dict get $base_pins $key] -> [expr {$now eq "" ? "open" : $now}]"
        }
    }
}
note "\nECO connections: $spare_pins pins of spare and revision cells, [llength $other_pins] of other cells"
foreach line $other_pins {
    note "  $line"
}

# Wires that differ from the base, and those of them on nets that the patch
# did not touch, which the router moved to make way
set rerouted 0
set moved_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_print $net]} {
        incr rerouted
        if {$net ni $eco_touched} {
            lappend moved_nets $name
        }
    }
}
note "ECO wires: $rerouted nets differ from the base, [llength $eco_touched] were touched,\
    [llength $moved_nets] others moved by the router"
foreach name [lrange $moved_nets 0 19] {
    note "  moved $name"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A patch that fails any check leaves its database under another name, so
# that no later step takes it for the final layout.
note "ECO run time: [expr {[clock seconds] - $started}] s"
close $summary
if {$changed_cells > 0 || $faults || $failing > 0 || [dict size $hold_misses] > 0} {
    write_db $flow_out/failed.odb
    error "ECO: $changed_cells cell changes, routing faults $faults, $failing failing checks,\
        [dict size $hold_misses] patch ends missing hold; see $reports/metal_eco.rpt"
}

set touched [open $flow_out/touched_nets.txt w]
foreach net $eco_touched {
    puts $touched [$net getName]
}
close $touched

write_db      $flow_out/final.odb
write_def     $flow_out/final.def
write_verilog $flow_out/final.v
puts "ECO: metal-only patch done"
