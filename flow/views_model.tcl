# ============================================================================
# views_model.tcl: Liberty timing model of one corner, functional mode
# ============================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_db $flow_out/final.odb
read_spef [view_file $corner.spef]

# The copy of the functional constraints has no driving cell, because the
# model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${design_name}_$corner [view_file $corner.lib]
