# ============================================================================
# check_sdc.tcl: stand-alone constraints against the final netlist
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join [file dirname [info script]] verdict.tcl]
set sdc     $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set view    $::env(CHECK_VIEW)
need_file $view $sdc
need_file $view $netlist
source [file join $flow_dir views_setup.tcl]
read_kit_lefs

read_verilog $netlist
link_design $design_name

# ----------------------------------------------------------------------------
# Stand-alone form
# ----------------------------------------------------------------------------

set faults {}
set delays 0
set file [open $sdc]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*source\s} $line]} {
        lappend faults "line $number sources a file"
    }
    if {[string match "*-reference_pin*" $line]} {
        lappend faults "line $number has a reference pin"
    }
    if {[regexp {^set_(input|output)_delay\s+-?[0-9.]+\s} $line]} {
        incr delays
    }
}
close $file

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

# Every warning fails, an object that matches nothing above all
foreach line [warnings_of [list read_sdc $sdc]] {
    lappend faults $line
}
if {[llength [all_clocks]] == 0} {
    lappend faults "no clock"
}
if {$delays == 0} {
    lappend faults "no numeric port delay"
}

verdict $view $faults [format "%d clocks, %d numeric port delays, no unmatched object" \
    [llength [all_clocks]] $delays]
