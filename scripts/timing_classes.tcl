# ============================================================================
# timing_classes.tcl: failing setup endpoints of a layout, by class
# ============================================================================
#
# Reads a layout database and its extracted parasitics, times the func mode
# at the slow corner with the core period that CORE_PERIOD_PS gives, and
# sorts every endpoint below a slack bound (TIMING_SLACK_MAX, ps, default
# 0: the failing ones) into a class: the unit where its worst path starts
# and the unit where it ends. For each class the report gives the count,
# the worst slack, and the logic levels, cell delay, wire delay and LVT
# cells of the worst path, whose points follow at the end.
#
# Environment: TIMING_DB (.odb), TIMING_SPEF, TIMING_REPORT, FLOW_OUT,
# FLOW_THREADS, FUNC_SDC, CORE_PERIOD_PS, TIMING_SLACK_MAX, and
# TIMING_ENDPOINTS for a list of every endpoint with its slack and class.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_spef -corner slow $::env(TIMING_SPEF)
read_constraints $::env(FUNC_SDC)
read_spef -corner slow $::env(TIMING_SPEF)

# Unit of a pin or port: the instance path down to two levels, or the port
# group for a port
proc unit_of {name is_port} {
    if {$is_port} {
        regsub {\[.*$} $name {} base
        return "port $base"
    }
    set parts [split $name .]
    if {[llength $parts] <= 1} {
        return top
    }
    set parts [lrange $parts 0 end-1]
    if {[lindex $parts 0] eq "u_regs" && [llength $parts] >= 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc pin_is_port {pin} {
    return [expr {[get_property $pin is_port]}]
}

# Levels, cell and wire delay of a path from its points: an arc between two
# pins of one instance is a cell, between two instances (or a port) a wire.
proc path_split {path_end} {
    set points [get_property $path_end points]
    set levels 0
    set low_vt 0
    set cell 0.0
    set wire 0.0
    set previous ""
    set previous_arrival 0.0
    set rows {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous ne ""} {
            set delta [expr {$arrival - $previous_arrival}]
            set port [pin_is_port $pin]
            set previous_port [pin_is_port $previous]
            set same 0
            if {!$port && !$previous_port} {
                set same [expr {[get_full_name [get_cells -of_objects $pin]] eq \
                                [get_full_name [get_cells -of_objects $previous]]}]
            }
            if {$same} {
                set cell [expr {$cell + $delta}]
                incr levels
                if {[string match *_ASAP7_75t_L [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
                    incr low_vt
                }
            } else {
                set wire [expr {$wire + $delta}]
            }
        }
        lappend rows [format "    %10.1f  %s" $arrival $name]
        set previous $pin
        set previous_arrival $arrival
    }
    return [list $levels $low_vt $cell $wire $rows]
}

set bound [expr {[info exists ::env(TIMING_SLACK_MAX)] ? $::env(TIMING_SLACK_MAX) : 0}]
set classes [dict create]
set total 0
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack >= $bound} {
        continue
    }
    incr total
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set key [list [unit_of $start_name [pin_is_port $start]] [unit_of $end_name [pin_is_port $end]]]
    lappend endpoints [format "%s %.1f %s" $end_name $slack [join $key |]]
    if {![dict exists $classes $key]} {
        dict set classes $key [dict create count 0 worst 1e9 path {} start {} end {}]
    }
    set entry [dict get $classes $key]
    dict incr entry count
    if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry path $path_end
        dict set entry start $start_name
        dict set entry end $end_name
    }
    dict set classes $key $entry
}

set out [open $::env(TIMING_REPORT) w]
puts $out "# func mode, slow corner, core period $::env(CORE_PERIOD_PS) ps"
puts $out "# database $::env(TIMING_DB)"
puts $out "# parasitics $::env(TIMING_SPEF)"
puts $out [format "worst %.1f ps, total negative %.1f ps, endpoints below %s ps: %d" \
               [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] $bound $total]
puts $out ""
puts $out [format "%-26s %-26s %6s %9s %6s %5s %9s %9s" start_unit end_unit count worst_ps levels lvt cell_ps wire_ps]
set sorted [lsort -real -index 1 [lmap {key entry} $classes {list $key [dict get $entry worst]}]]
set details {}
foreach item $sorted {
    set key [lindex $item 0]
    set entry [dict get $classes $key]
    lassign [path_split [dict get $entry path]] levels low_vt cell wire rows
    puts $out [format "%-26s %-26s %6d %9.1f %6d %5d %9.1f %9.1f" [lindex $key 0] [lindex $key 1] \
                   [dict get $entry count] [dict get $entry worst] $levels $low_vt $cell $wire]
    lappend details "class [lindex $key 0] -> [lindex $key 1]: worst [format %.1f [dict get $entry worst]] ps"
    lappend details "  from [dict get $entry start]"
    lappend details "  to   [dict get $entry end]"
    lappend details "  arrival ps, pin"
    lappend details {*}$rows
    lappend details ""
}
puts $out ""
puts $out [join $details \n]
close $out
if {[info exists ::env(TIMING_ENDPOINTS)] && $::env(TIMING_ENDPOINTS) ne ""} {
    set list [open $::env(TIMING_ENDPOINTS) w]
    puts $list [join $endpoints \n]
    close $list
}
puts "classes [dict size $classes], endpoints below $bound ps: $total"
