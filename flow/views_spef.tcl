# ============================================================================
# views_spef.tcl: parasitics of the final layout at both corners
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_DESIGN).cfg.tcl]

set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $flow_out/final.odb

# ----------------------------------------------------------------------------
# Rule models
# ----------------------------------------------------------------------------

# The kit ships one extraction rule set. Both corner files are written from
# it, which holds only while the file has a single model, so a second model
# stops the run rather than being ignored.
set rules $platform/rcx_patterns.rules
set models 0
set file [open $rules]
while {[gets $file line] >= 0} {
    if {[regexp {^DensityModel\s+\d+} $line]} {
        incr models
    }
}
close $file
if {$models != 1} {
    error "$rules holds $models models; extract each corner with its own"
}
puts "rules $rules: $models model"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
foreach corner {slow fast} {
    write_spef [file join $views_out ${design_name}_$corner.spef]
}
