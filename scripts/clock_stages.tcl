# ============================================================================
# clock_stages.tcl: core clock paths broken into tree stages
# ============================================================================

source [file join [file dirname [info script]] .. flow $::env(FLOW_DESIGN).cfg.tcl]
set_thread_count $::env(FLOW_THREADS)

set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set out_file $::env(STAGES_OUT)

# ----------------------------------------------------------------------------
# Slow corner, functional mode
# ----------------------------------------------------------------------------

# One corner a session, as in the clock report, so that every arrival read
# below is the slow corner's own
define_corners slow
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_corner_libraries $slow_corner

read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $spef

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set memories  [get_cells -filter "is_memory" *]
set sram_pins {}
foreach pin [get_pins -of_objects $memories -filter "is_clock"] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sram_pins $pin
    }
}
set sinks $sram_pins
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend sinks $pin
    }
}

proc arrival {pin edge} {
    return [get_property $pin arrival_max_$edge]
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Latest and earliest of a list of sinks, by rising arrival
proc extreme {pins which} {
    set best ""
    foreach pin $pins {
        set value [arrival $pin rise]
        if {![finite $value]} {
            continue
        }
        if {$best eq "" || ($which eq "latest" ? $value > $best_value : $value < $best_value)} {
            set best $pin
            set best_value $value
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Walk from a sink back to the port
# ----------------------------------------------------------------------------

# Location of a cell pin, or of a port given by name, in um
proc location {pin} {
    global block micron
    if {$pin eq "core_clk"} {
        set box [[$block findBTerm core_clk] getBBox]
        return [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "no location for [get_full_name $pin]"
    }
    return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

proc distance {from to} {
    lassign [location $from] x1 y1
    lassign [location $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Each hop is a cell of the tree: instance, master, kind (buffer, inverter,
# root gate, gate), fan-out of its output net, arrival at its input, its
# own delay, the delay and distance of the wire to the next pin on the
# path. The port's hop holds the SDC driving cell and the wire to the first
# buffer, since the timer computes the two as one delay.
proc walk {sink} {
    global root_gate_pattern
    set hops {}
    set load $sink
    set edge rise
    while 1 {
        set net [get_nets -of_objects $load]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[get_full_name $port] ne "core_clk"} {
                error "[get_full_name $load] is driven by neither a cell nor the core_clk port"
            }
            set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
            set hops [linsert $hops 0 [list core_clk port port $fanout 0.0 0.0 \
                [arrival $load $edge] [distance core_clk $load]]]
            break
        }
        if {[llength $driver] != 1} {
            error "net [get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[get_property $cell is_clock_gate]} {
            set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
            set name [regsub {\.u_icg$} $name ""]
            set kind [expr {[string match $root_gate_pattern $name] ? "root gate" : "gate"}]
        } elseif {[llength $inputs] == 1} {
            set input $inputs
            set kind buffer
        } else {
            error "$name ($master) on the clock path is neither a buffer, an inverter nor a clock gate"
        }
        set sense [lsort -unique [lmap arc [get_timing_edges -from $input -to $driver] {get_property $arc sense}]]
        set input_edge $edge
        if {$sense eq "negative_unate"} {
            set kind inverter
            set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } elseif {$sense ne "positive_unate"} {
            error "$name ($master) is not unate from [get_full_name $input]"
        }
        set load_arrival [arrival $load $edge]
        set driver_arrival [arrival $driver $edge]
        set input_arrival [arrival $input $input_edge]
        foreach value [list $load_arrival $driver_arrival $input_arrival] {
            if {![finite $value]} {
                error "no arrival on the clock path at $name"
            }
        }
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set hops [linsert $hops 0 [list $name $master $kind $fanout $input_arrival \
            [expr {$driver_arrival - $input_arrival}] [expr {$load_arrival - $driver_arrival}] \
            [distance $driver $load]]]
        set load $input
        set edge $input_edge
    }
    return $hops
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The trunk runs from the first buffer to the first clock gate, each gate
# is a stage of its own, and a branch runs from a gate's output to the next
# gate or to the leaf buffer, the last cell before the sink. A gate's hop
# gives its own delay to its stage and its output wire to the next one. A
# sink that passes no gate has one tree stage up to the leaf buffer.
proc stages {hops} {
    set rows {}
    set last [expr {[llength $hops] - 1}]
    set gated 0
    set stage ""
    set row {}
    set index -1
    foreach hop $hops {
        incr index
        lassign $hop name master kind fanout input cell wire span
        if {$kind eq "port"} {
            lappend rows [list "port to first buffer" 0 0.0 $wire $span]
            continue
        }
        if {$kind in {"root gate" "gate"}} {
            if {$stage ne ""} {
                lappend rows [list $stage {*}$row]
            }
            lappend rows [list "$kind $name" 1 $cell 0.0 0.0]
            set gated 1
            if {$index == $last} {
                lappend rows [list "gate to sink" 0 0.0 $wire $span]
                set stage ""
            } else {
                set stage "branch to next cell"
                set row [list 0 0.0 $wire $span]
            }
            continue
        }
        if {$index == $last} {
            if {$stage ne ""} {
                lappend rows [list [expr {$gated ? "branch to leaf buffer" : "tree to leaf buffer"}] {*}$row]
            }
            lappend rows [list "leaf buffer to sink" 1 $cell $wire $span]
            set stage ""
            continue
        }
        if {$stage eq ""} {
            set stage "trunk to gate"
            set row [list 0 0.0 0.0 0.0]
        }
        lassign $row count cell_sum wire_sum span_sum
        set row [list [incr count] [expr {$cell_sum + $cell}] [expr {$wire_sum + $wire}] [expr {$span_sum + $span}]]
    }

    # Name each open stage by what ends it
    set named {}
    set index 0
    foreach row $rows {
        set label [lindex $row 0]
        set next [lindex $rows [incr index] 0]
        if {$label eq "trunk to gate" || $label eq "branch to next cell"} {
            set word [expr {$label eq "trunk to gate" ? "trunk to" : "branch to"}]
            set label "$word [regsub {^(root gate|gate) } $next {}]"
        }
        lappend named [lreplace $row 0 0 $label]
    }
    return $named
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out_file w]
puts $report "clock stages of core_clk, func mode, corner $slow_corner, late derates included, delays in ps"
puts $report "database $database"
puts $report "parasitics $spef"
set core [$block getCoreArea]
puts $report [format "core %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
puts $report ""

set failed 0
proc section {title sink} {
    global report failed
    puts $report [string repeat - 100]
    if {$sink eq ""} {
        puts $report "$title: none found"
        incr failed
        return
    }
    set sink_arrival [arrival $sink rise]
    puts $report [format "%s %s, arrival %.1f ps" $title [get_full_name $sink] $sink_arrival]
    puts $report [string repeat - 100]
    if {[catch {walk $sink} hops]} {
        puts $report "walk failed: $hops"
        incr failed
        return
    }

    puts $report [format "%-64s %5s %8s %8s %8s %12s" stage cells cell wire total "distance um"]
    set totals {0 0.0 0.0 0.0}
    foreach row [stages $hops] {
        lassign $row label count cell wire span
        puts $report [format "%-64s %5d %8.1f %8.1f %8.1f %12.1f" $label $count $cell $wire [expr {$cell + $wire}] $span]
        lassign $totals total_count total_cell total_wire total_span
        set totals [list [expr {$total_count + $count}] [expr {$total_cell + $cell}] \
                         [expr {$total_wire + $wire}] [expr {$total_span + $span}]]
    }
    lassign $totals count cell wire span
    puts $report [format "%-64s %5d %8.1f %8.1f %8.1f %12.1f" total $count $cell $wire [expr {$cell + $wire}] $span]

    # The stages must add up to the arrival read at the sink
    if {abs($cell + $wire - $sink_arrival) > 0.05} {
        puts $report [format "stages add up to %.1f ps against %.1f ps at the sink" [expr {$cell + $wire}] $sink_arrival]
        incr failed
    }
    puts $report ""

    puts $report [format "%-54s %-20s %6s %8s %7s %7s %12s" cell master fanout input cell wire "distance um"]
    foreach hop $hops {
        lassign $hop name master kind fanout input cell wire span
        puts $report [format "%-54s %-20s %6d %8.1f %7.1f %7.1f %12.1f" $name $master $fanout $input $cell $wire $span]
    }
    puts $report ""
}

set flop_sinks [lrange $sinks [llength $sram_pins] end]
puts $report [format "%d core_clk sinks: %d flop and %d SRAM clock pins" [llength $sinks] [llength $flop_sinks] [llength $sram_pins]]
puts $report ""
if {[llength $sinks] == 0 || [llength $sram_pins] == 0} {
    incr failed
}
section "latest sink" [extreme $sinks latest]
section "earliest sink" [extreme $sinks earliest]
section "latest SRAM clock pin" [extreme $sram_pins latest]

# Sinks named by the caller, such as another layout's latest sink
if {[info exists ::env(STAGES_SINKS)]} {
    foreach name $::env(STAGES_SINKS) {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            puts $report "sink $name: not in this layout"
            incr failed
            continue
        }
        section "sink" $pin
    }
}

puts $report [expr {$failed ? "FAIL clock_stages: $failed path(s) not broken down" : "PASS clock_stages"}]
close $report
if {$failed} {
    exit 1
}
