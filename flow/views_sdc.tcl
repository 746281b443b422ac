# ============================================================================
# views_sdc.tcl: stand-alone constraints of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] views_setup.tcl]

set mode $::env(VIEWS_MODE)

read_db $flow_out/final.odb
read_spef [view_file $corner.spef]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set written [view_file ${mode}_$corner.sdc.written]
write_sdc -digits 4 $written

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

# The committed constraints give port delays against the clock arrival at a
# register near the mean, which exists only on this layout. Each delay is
# rewritten against the ideal clock edge. An input adds the arrival at that
# register, the late one for -max and the early one for -min, and an output
# subtracts the early one for -max and the late one for -min, which is how
# the timer reads a reference pin. The timer also credits the common clock
# path of the reference and the launching register on outputs, which a
# number cannot carry, so the numbers are pessimistic there by that credit.
proc clock_arrival {pin side edge} {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
        error "reference pin $pin matches [llength $found] pins"
    }
    return [get_property $found arrival_${side}_$edge]
}

# A delay given for both sides becomes one line for each
proc numeric_delays {command kind delay options pin objects} {
    set edge [expr {[regexp {(^|\s)-clock_fall(\s|$)} $options] ? "fall" : "rise"}]
    set sides {}
    foreach side {max min} {
        if {[regexp "(^|\\s)-${side}(\\s|\$)" $options]} {
            lappend sides $side
        }
    }
    set both [expr {[llength $sides] == 0}]
    if {$both} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        if {$kind eq "input"} {
            set value [expr {$delay + [clock_arrival $pin $side $edge]}]
        } else {
            set value [expr {$delay - [clock_arrival $pin [expr {$side eq "max" ? "min" : "max"}] $edge]}]
        }
        set side_options [expr {$both ? "$options -$side" : $options}]
        lappend lines [format "%s %.4f %s %s" $command $value $side_options $objects]
    }
    return $lines
}

set input     [open $written]
set output    [open [view_file ${mode}_$corner.sdc] w]
set rewritten 0
puts $output "# $design_name, $mode mode, $corner corner ($kit_corner)"
puts $output "# Port delays count from the ideal clock edge and include the clock"
puts $output "# arrival of the final layout at this corner."
while {[gets $input line] >= 0} {
    set lines [list $line]
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command kind delay options pin objects]} {
        set lines [numeric_delays $command $kind $delay $options $pin $objects]
        incr rewritten
    }
    foreach line $lines {
        if {[string match "*-reference_pin*" $line] || [regexp {^\s*source\s} $line]} {
            error "line left unresolved: $line"
        }
        puts $output $line
    }
}
close $input
close $output
file delete $written
puts "$mode $corner: $rewritten port delays rewritten"
