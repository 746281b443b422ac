# ============================================================================
# clock_report.tcl: clock arrivals and hold of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_DESIGN).cfg.tcl]

set flow_out $::env(FLOW_OUT)
set mode     $::env(CLOCK_MODE)
set corner   $::env(CLOCK_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own, as sign-off does. With both
# corners loaded, a pin's arrival property is the extreme over the two, so
# neither corner's own arrivals can be read from it.
set kit_corner [dict get [list slow $slow_corner fast $fast_corner] $corner]
define_corners $corner

source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $kit_corner

# A trial reads the database of the clock tree stage, with wires estimated
# from the placement
if {[info exists ::env(CLOCK_DB)]} {
    read_db $::env(CLOCK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_db $flow_out/final.odb
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    read_spef $flow_out/final.spef
}

set report_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$flow_out/reports"}]
set report [open $report_dir/clock_${mode}_$corner.rpt w]
puts $report "mode $mode, corner $kit_corner: latest rising arrivals in ps, late derates included"
puts $report ""

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# A sink is a flop clock pin or an SRAM clock pin. A pin that no clock
# reaches, or that has no arrival, is counted as unclocked.
set memories [get_cells -filter "is_memory" *]
set sram_pins [get_pins -of_objects $memories -filter "is_clock"]
set arrival [dict create]
set sink_clock [dict create]
foreach clock {core_clk fab_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            lappend pins $pin
        }
    }
    foreach pin $sram_pins {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {abs($value) < 1e6} {
            set name [get_full_name $pin]
            dict set arrival $name $value
            dict set sink_clock $name $clock
        }
    }
}
set unclocked [dict create]
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sink_clock $name]} {
        dict set unclocked $name 1
    }
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

# Count, earliest, latest and spread of a list of sink names
proc spread {names} {
    global arrival
    set values [lsort -real [lmap name $names {dict get $arrival $name}]]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    return [list [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}

# ----------------------------------------------------------------------------
# Sinks under each clock gate
# ----------------------------------------------------------------------------

# A sink is gated when a clock gate's output reaches it, and counts every
# gate whose output reaches it. The root gates are those that the floorplan
# places by name, and the others sit inside the units.
set gated [dict create]
set gates_above [dict create]
set root_gates {}
foreach gate [get_cells -filter "is_clock_gate" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set names {}
    foreach pin [get_fanout -from $output -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $arrival $name]} {
            lappend names $name
        }
    }
    set top [regsub {\.u_icg$} [get_full_name $gate] ""]
    set kind [expr {[string match $root_gate_pattern $top] ? "root" : "other"}]
    foreach name $names {
        dict set gated $name $kind
        dict incr gates_above $name
    }
    if {$kind eq "root"} {
        set input [get_property [get_pins -of_objects $gate -filter "is_clock"] arrival_max_rise]
        lappend root_gates [list $top $input $names]
    }
}

# ----------------------------------------------------------------------------
# Arrivals by clock and sink group
# ----------------------------------------------------------------------------

# The rows of all the sinks of a clock carry the limits. The flop and SRAM
# rows split them by kind, and the gated and ungated rows by clock gate.
puts $report [format "%-10s %-6s %-8s %6s %9s %9s %9s" clock corner sinks count earliest latest skew]
set failed 0
foreach clock {core_clk fab_clk} {
    set groups [dict create flops {} srams {} gated {} ungated {}]
    dict for {name owner} $sink_clock {
        if {$owner eq $clock} {
            dict lappend groups [expr {$name in $sram_names ? "srams" : "flops"}] $name
            dict lappend groups [expr {[dict exists $gated $name] ? "gated" : "ungated"}] $name
        }
    }
    set every [concat [dict get $groups flops] [dict get $groups srams]]
    if {[llength $every] == 0} {
        puts $report "$clock reaches no flop or SRAM"
        incr failed
        continue
    }
    dict set groups all $every
    foreach group {flops srams gated ungated all} {
        set names [dict get $groups $group]
        if {[llength $names] > 0} {
            puts $report [format "%-10s %-6s %-8s %6d %9.1f %9.1f %9.1f" $clock $kit_corner $group {*}[spread $names]]
        }
    }
    lassign [spread $every] count earliest latest skew
    if {$latest > $max_insertion || $skew > $max_skew} {
        incr failed
    }
}
puts $report [format "%-10s %-6s %-8s %6d" unclocked $kit_corner - [dict size $unclocked]]

# Most clock gates in series above one sink, with the sinks behind that many
set most 0
set deepest {}
dict for {name count} $gates_above {
    if {$count > $most} {
        set most $count
        set deepest {}
    }
    if {$count == $most} {
        lappend deepest $name
    }
}
puts $report [format "%-10s %-6s %-8s %6d  %d sinks, such as %s" gates_above $kit_corner most $most \
    [llength $deepest] [expr {[llength $deepest] ? [lindex [lsort $deepest] 0] : "none"}]]
if {$corner eq "slow"} {
    puts $report "insertion limit $max_insertion ps, skew limit $max_skew ps at $kit_corner: [expr {$failed || [dict size $unclocked] ? "FAIL" : "PASS"}]"
}
puts $report ""

# ----------------------------------------------------------------------------
# Arrivals under each root gate
# ----------------------------------------------------------------------------

# The root gates each get a row, with the arrival at their clock input. The
# gates inside the units share a row for each clock, and so do the sinks
# that pass no gate.
puts $report [format "%-26s %-6s %6s %6s %9s %9s %9s" gate corner input sinks earliest latest skew]
foreach gate [lsort -index 0 $root_gates] {
    lassign $gate top input names
    if {[llength $names] == 0} {
        puts $report [format "%-26s %-6s %6.1f %6d" $top $kit_corner $input 0]
        continue
    }
    puts $report [format "%-26s %-6s %6.1f %6d %9.1f %9.1f %9.1f" $top $kit_corner $input {*}[spread $names]]
}
foreach clock {core_clk fab_clk} {
    set groups [dict create other {} ungated {}]
    dict for {name owner} $sink_clock {
        if {$owner ne $clock} {
            continue
        }
        if {![dict exists $gated $name]} {
            dict lappend groups ungated $name
        } elseif {[dict get $gated $name] eq "other"} {
            dict lappend groups other $name
        }
    }
    foreach {group label} [list other "other gates $clock" ungated "ungated $clock"] {
        if {[llength [dict get $groups $group]] > 0} {
            puts $report [format "%-26s %-6s %6s %6d %9.1f %9.1f %9.1f" $label $kit_corner - {*}[spread [dict get $groups $group]]]
        }
    }
}
puts $report ""

# ----------------------------------------------------------------------------
# Hold around the SRAMs
# ----------------------------------------------------------------------------

# Worst hold slack at the SRAM inputs (address, data, mask and enables), and
# at the flops that the SRAM outputs feed, at the fast corner
if {$corner eq "fast"} {
    set inputs  [get_pins -of_objects $memories -filter "direction == input && !is_clock"]
    set outputs [get_pins -of_objects $memories -filter "direction == output"]
    set fed {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
            lappend fed $pin
        }
    }
    puts $report [format "%-26s %-6s %6s %9s  %s" hold corner pins slack "worst path"]
    foreach {label count paths} [list \
        "SRAM inputs"       [llength $inputs] [find_timing_paths -path_delay min -to $inputs -sort_by_slack -group_path_count 1] \
        "flops after SRAMs" [llength $fed]    [find_timing_paths -path_delay min -through $outputs -to $fed -sort_by_slack -group_path_count 1]] {
        if {[llength $paths] == 0} {
            puts $report [format "%-26s %-6s %6d %9s" $label $kit_corner $count none]
            continue
        }
        set worst [lindex $paths 0]
        puts $report [format "%-26s %-6s %6d %9.1f  %s to %s" $label $kit_corner $count [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    puts $report ""
}
close $report
