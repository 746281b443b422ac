# ============================================================================
# eco.tcl: timing and limit repair of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/routed.odb
set ::clock_tree_built 1
set reports $flow_out/reports
set block [ord::get_db_block]
file mkdir $reports

# ----------------------------------------------------------------------------
# Routed design as read
# ----------------------------------------------------------------------------

# Masters, places and net pins as routed, to find what the repair changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

# Edits of a bad case, which the ECO then has to find and repair. They may
# leave nets unrouted, so the first extraction accepts opens.
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
set extract_options {}
if {$edits ne ""} {
    source $edits
    lappend extract_options -allow_connection_faults
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Figures in both modes
# ----------------------------------------------------------------------------

set mode_sdc [dict create shift $::env(SHIFT_SDC) func $::env(FUNC_SDC)]

# Exceptions on ports outlast a new read of the constraints, and the
# functional ones on the reset pins would hide the shift-mode hold checks
# there. They are taken back before each mode is read.
proc read_mode {mode} {
    global mode_sdc
    unset_path_exceptions -from [all_inputs]
    read_constraints [dict get $mode_sdc $mode]
}

proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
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

# The parasitics come before each mode, as the port delays count from the
# clock arrivals that they give, and again after it, because a port load
# that the constraints set is not timed until they are read anew. Returns
# the count of failing checks over both modes.
proc time_modes {stage spef} {
    global reports
    set report $reports/eco_$stage.rpt
    set rows {}
    set failing 0
    foreach mode {shift func} {
        read_parasitics $spef
        read_mode $mode
        read_parasitics $spef
        foreach {check corner delay} {setup slow max hold fast min hold slow min} {
            set count [failing_endpoints $corner $delay]
            set worst [worst_slack -$delay -corner $corner]
            set total [total_negative_slack -$delay -corner $corner]
            lappend rows [format "%-6s %-6s %-16s %10.1f %12.1f %8d" $mode $corner $check \
                              $worst $total $count]
            incr failing $count
        }
        foreach {check count} [list max_slew [sta::max_slew_violation_count] \
                                   max_capacitance [sta::max_capacitance_violation_count] \
                                   max_fanout [sta::max_fanout_violation_count]] {
            lappend rows [format "%-6s %-6s %-16s %10s %12s %8d" $mode all $check - - $count]
            incr failing $count
        }
        report_checks -corner slow -path_delay max -group_path_count 1 >> $report.$mode
        report_checks -corner slow -path_delay max -format end -group_path_count 10 >> $report.$mode
        report_checks -corner fast -path_delay min -group_path_count 1 >> $report.$mode
        report_checks -corner fast -path_delay min -format end -group_path_count 10 >> $report.$mode
        report_checks -corner slow -path_delay min -format end -group_path_count 10 >> $report.$mode
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.$mode
    }

    set file [open $report w]
    puts $file "ECO figures $stage repair (ps)"
    puts $file ""
    puts $file [format "%-6s %-6s %-16s %10s %12s %8s" mode corner check worst total failing]
    puts $file [join $rows \n]
    puts $file ""
    puts $file "failing $failing"
    foreach mode {shift func} {
        puts $file "\n== $mode\n"
        set part [open $report.$mode]
        puts $file [read $part]
        close $part
        file delete $report.$mode
    }
    close $file

    puts "ECO figures $stage repair (ps)"
    puts [join $rows \n]
    puts "failing $failing"
    return $failing
}

extract_parasitics {*}$extract_options -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/eco_before.spef
set failing_before [time_modes before $flow_out/eco_before.spef]

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

# The routed database passes on unchanged. The copies get the time of
# writing, so that make sees them newer than the stamp.
if {$failing_before == 0} {
    puts "ECO: nothing to repair"
    set file [open $reports/eco_before.rpt a]
    puts $file "ECO: nothing to repair"
    close $file
    foreach {source target} {routed.odb eco.odb routed.def eco.def} {
        file copy -force $flow_out/$source $flow_out/$target
        file mtime $flow_out/$target [clock seconds]
    }
    file delete -force $reports/eco_after.rpt $flow_out/eco_before.spef $flow_out/eco.spef
    exit
}

# ----------------------------------------------------------------------------
# Repair by sizing and buffering
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Only the ends that miss hold are repaired, to the flow's hold margin past
# zero. With a margin of its own the repair also pads every end that meets
# hold narrowly, which took 2,270 buffers on the bad case.
set hold_options [list -hold_margin 0 -hold_beyond $hold_margin -hold_missed_only \
                      -skip_cell_moves -skip_placing_again]

# Shift-mode hold first, as in routing, since the functional constraints
# replace every shift constraint that matters but not the reverse
read_parasitics $flow_out/eco_before.spef
read_mode shift
read_parasitics $flow_out/eco_before.spef
repair_timing -hold {*}$hold_options

# The parasitics are not read again for the functional mode, because the
# shift repair has changed nets that the file describes. Only sizes,
# threshold voltages and buffers change, and no cell moves, logic or clock
# tree. The dont-use list keeps SLVT cells out.
#
# The changed nets are timed by estimate until they are routed again. On
# the bad case the routed slack came out up to 33 ps below the repair's own
# figure, so setup aims 50 ps past zero.
set setup_margin 50
read_mode func
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} \
    -skip_last_gasp -skip_placing_again
repair_timing -hold {*}$hold_options

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Every cell that the repair left as routed is locked, so only new,
# resized or moved cells find a place.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

set changed_cells [dict create]
set new_count 0
set resized_count 0
set moved_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $routed_cells $name]} {
        incr new_count
    } elseif {[lindex [dict get $routed_cells $name] 0] ne $master} {
        incr resized_count
    } elseif {[dict get $routed_cells $name] ne [cell_state $inst]} {
        incr moved_count
    } else {
        continue
    }
    dict set changed_cells $name 1
    foreach pattern $dont_use_cells {
        if {[string match $pattern $master]} {
            error "ECO: $name is a barred cell $master"
        }
    }
}

set touched_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched [expr {![dict exists $routed_nets $name]
                       || [dict get $routed_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        lappend touched_nets $net
    }
}
set changes "$new_count cells added, $resized_count resized, $moved_count moved,\
    [llength $touched_nets] nets routed again"
puts "ECO: $changes"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set unwired 0
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "ECO: wires of $unwired nets removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "ECO: $unrouted nets left unrouted"
}
if {[file size $reports/eco_drc.rpt] > 0} {
    error "ECO: the router left violations, see $reports/eco_drc.rpt"
}

# The views take their names only once the extraction below has passed, so
# that make never sees a stage that failed as done.
write_db  $flow_out/eco.odb.new
write_def $flow_out/eco.def.new

# ----------------------------------------------------------------------------
# Figures after the repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/eco.spef
set failing_after [time_modes after $flow_out/eco.spef]

file delete $flow_out/eco_before.spef
set file [open $reports/eco_after.rpt a]
puts $file "ECO: $changes"
close $file
file rename -force $flow_out/eco.def.new $flow_out/eco.def
file rename -force $flow_out/eco.odb.new $flow_out/eco.odb
puts "ECO: $failing_before failing checks before, $failing_after after"
