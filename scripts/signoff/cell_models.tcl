# ============================================================================
# cell_models.tcl: LVT and SLVT copies of the kit's cell models
# ============================================================================

# The kit ships RVT models only, which the simulations read in place. The
# copies for the other flavors leave out the table primitives, since those
# are defined once by the RVT files, which must be read first.
lassign $argv output kit_dir

set sources [glob -directory $kit_dir asap7sc7p5t_*_RVT_*.v]
lappend sources $kit_dir/empty.v
if {[llength $sources] != 6} {
    error "cell_models: expected five model files and empty.v in $kit_dir, found [llength $sources] files"
}

set models ""
foreach source $sources {
    set file [open $source]
    set text [read $file]
    close $file
    regsub -all {\nprimitive .*?\nendprimitive} $text "" text
    append models $text
}

set out [open $output w]
foreach flavor {L SL} {
    puts $out [regsub -all {_ASAP7_75t_R\M} $models _ASAP7_75t_$flavor]
}
close $out

set count [regexp -all -line {^module } $models]
puts "cell_models: $count cells in two flavors written to $output"
