# ============================================================================
# power_breakdown.tcl: power of one window by unit and by component
# ============================================================================
#
# Reads the final layout, the functional constraints, the slow-corner
# parasitics and the pin activity that the power check wrote for a window
# (NAME.pins.saif), and writes each instance's power at SS with its unit
# and component. The flops' clock-pin part is the flops' power again with
# every flop data pin (D, SI, SE) and output held still; their data part is
# the rest. scripts/power_table.py sums the instances into tables.
#
# Environment: FLOW_OUT, FLOW_THREADS, FUNC_SDC, CORE_PERIOD_PS,
# BREAKDOWN_SPEF, BREAKDOWN_SAIF, BREAKDOWN_OUT.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $flow_out/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $::env(BREAKDOWN_SPEF)
read_saif -scope wakefield_dq_tb/dut $::env(BREAKDOWN_SAIF)

set corner [sta::find_corner slow]
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every instance with an output on a net that reaches a clock pin through
# buffers, inverters and clock gates belongs to the clock tree (buffers)
# or is a clock gate; the rest is logic.
set clock_insts [dict create]
foreach clock_port {core_clk fab_clk} {
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
                continue
            }
            if {[dict exists $clock_insts [$inst getName]]} {
                continue
            }
            dict set clock_insts [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

proc component {inst master} {
    global clock_insts
    set name [$inst getName]
    switch -glob -- $master {
        fakeregfile_* { return sram }
        ICG*          { return clock_gate }
        DFF* - SDF*   { return flop }
        TAPCELL* - FILLER* - DECAP* { return physical }
    }
    if {[dict exists $clock_insts $name]} {
        return clock_tree
    }
    if {[string match hold* $name]} {
        return hold_buffer
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return port_buffer
    }
    return logic
}

# The deep block's units stand one level down, in u_dq
proc unit {name} {
    set clean [string map {\\ ""} $name]
    if {[regexp {^(?:u_dq\.)?(u_[A-Za-z0-9_]+)\.} $clean -> unit]} {
        return $unit
    }
    return top
}

# Gates of the flat netlist carry no unit in their names: each takes the
# unit of the nearest register, SRAM or output that it drives, found by a
# walk backwards from all of them at once.
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|fakeregfile)} $master] || [regexp {^u_[A-Za-z0-9_]+\.} $name]} {
        dict set owner [$inst getName] [unit [$inst getName]]
        lappend queue $inst
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![dict exists $owner [$inst getName]]} {
                dict set owner [$inst getName] ports
                lappend queue $inst
            }
        }
    }
}
set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $owner [$source getName]]} {
                continue
            }
            dict set owner [$source getName] $unit
            lappend queue $source
        }
    }
}
proc unit_of {name} {
    global owner
    if {[dict exists $owner $name]} {
        return [dict get $owner $name]
    }
    return none
}

set out [open $::env(BREAKDOWN_OUT) w]
puts $out "instance\tmaster\tunit\tcomponent\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclock_only_mw"
set flops {}
set rows [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [component $inst $master]
    if {$kind eq "physical"} {
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    set power [sta::instance_power $sta_inst $corner]
    dict set rows [$inst getName] [list $master [unit_of [$inst getName]] $kind {*}[lmap value $power {expr {1e3 * $value}}]]
    if {$kind eq "flop"} {
        lappend flops $sta_inst
    }
}

# The flops again with their data pins and outputs still
set still {}
foreach sta_inst $flops {
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[get_property $pin lib_pin_name] in {D SI SE QN Q}} {
            lappend still $pin
        }
    }
}
set_power_activity -pins $still -activity 0 -duty 0
foreach sta_inst $flops {
    set full [get_full_name $sta_inst]
    set power [sta::instance_power $sta_inst $corner]
    dict set clock_only $full [expr {1e3 * [lindex $power 3]}]
}

foreach name [dict keys $rows] {
    set row [dict get $rows $name]
    set full [string map {\\ ""} $name]
    set only ""
    if {[lindex $row 2] eq "flop"} {
        foreach key [list $name $full] {
            if {[dict exists $clock_only $key]} {
                set only [format %.6f [dict get $clock_only $key]]
            }
        }
        if {$only eq ""} {
            error "breakdown: no clock-only figure for $name"
        }
    }
    puts $out [join [list $full {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 6] {format %.6f $value}] $only] \t]
}
close $out
puts "breakdown: [dict size $rows] instances, [llength $flops] flops"
