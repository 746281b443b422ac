# ============================================================================
# check_spef.tcl: parasitics against the final netlist
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join [file dirname [info script]] verdict.tcl]
set spef    $::env(CHECK_SPEF)
set netlist $::env(CHECK_NETLIST)
set view    $::env(CHECK_VIEW)
need_file $view $spef
need_file $view $netlist
source [file join $flow_dir views_setup.tcl]
read_kit_lefs

read_verilog $netlist
link_design $design_name

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Every warning fails, a net that the netlist lacks above all
set faults [warnings_of [list read_spef $spef]]

# A driver may go without parasitics only where its net has no load, since
# such a net has no wire (unused carry outputs and SRAM read bits).
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {(\d+) unannotated drivers} $report -> unannotated]} {
    lappend faults "no annotation count in the report"
    set unannotated 0
}
set listed 0
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1 || [llength $loads] + [llength $outputs] > 0} {
        lappend faults "$name has no parasitics but drives a load"
    }
}
if {$listed != $unannotated} {
    lappend faults "$unannotated unannotated drivers counted, $listed listed"
}

# Both corners come from one extraction, which holds only while the rules
# file has a single model
set models 0
set file [open $platform/rcx_patterns.rules]
while {[gets $file line] >= 0} {
    if {[regexp {^DensityModel\s+\d+} $line]} {
        incr models
    }
}
close $file
if {$models != 1} {
    lappend faults "the rules file holds $models models"
}

verdict $view $faults [format "%d nets, %d drivers unannotated, each on a net without a load, rules with %d model" \
    [llength [get_nets *]] $unannotated $models]
