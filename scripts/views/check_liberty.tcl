# ============================================================================
# check_liberty.tcl: timing model read by the timer, pins against the ports
# ============================================================================

source [file join [file dirname [info script]] .. .. flow $::env(FLOW_DESIGN).cfg.tcl]
source [file join [file dirname [info script]] verdict.tcl]
set liberty $::env(CHECK_LIBERTY)
set ports   $::env(CHECK_PORTS)
set view    $::env(CHECK_VIEW)
need_file $view $liberty
need_file $view $ports

set faults [warnings_of [list read_liberty $liberty]]
set cell [get_lib_cells -quiet */$design_name]
if {[llength $cell] != 1} {
    verdict $view [list "[llength $cell] cells named $design_name in $liberty"] ""
}

# ----------------------------------------------------------------------------
# One pin for each port of the netlist
# ----------------------------------------------------------------------------

set expected {}
set file [open $ports]
while {[gets $file line] >= 0} {
    dict set expected {*}$line
}
close $file

set found {}
foreach pin [get_lib_pins -of_objects $cell] {
    dict set found [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $expected {
    if {![dict exists $found $name]} {
        lappend faults "no pin $name"
    } elseif {[dict get $found $name] ne $direction} {
        lappend faults "$name is [dict get $found $name], the port $direction"
    }
}
dict for {name direction} $found {
    if {![dict exists $expected $name]} {
        lappend faults "pin $name is no port"
    }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set roles {}
foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [get_name [$arc_set to]] [$arc_set role]
}

# Every output comes from a register, and each clock carries its insertion
# delay. Inputs without a check are counted: the scan enable, held by case
# analysis, and the inputs that the logic never reads.
set clocks {core_clk fab_clk}
set counts [dict create setup 0 hold 0 output 0 unchecked 0]
dict for {name direction} $found {
    set pin_roles [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "output"} {
        if {"Reg Clk to Q" in $pin_roles} {
            dict incr counts output
        } else {
            lappend faults "output $name has no clock-to-output arc"
        }
    } elseif {$name ni $clocks} {
        foreach role {setup hold} {
            if {$role in $pin_roles} {
                dict incr counts $role
            }
        }
        if {"setup" ni $pin_roles && "hold" ni $pin_roles} {
            dict incr counts unchecked
        }
    }
}
foreach clock $clocks {
    if {![dict exists $roles $clock] || "max clock tree path" ni [dict get $roles $clock]} {
        lappend faults "$clock has no insertion delay"
    }
}

verdict $view $faults [format "%d pins for %d ports, setup on %d inputs, hold on %d, clock-to-output on %d outputs, %d inputs unchecked" \
    [dict size $found] [dict size $expected] [dict get $counts setup] [dict get $counts hold] \
    [dict get $counts output] [dict get $counts unchecked]]
