# ============================================================================
# patch_synth.tcl: gatesyn script for a metal-only patch on spare cells
# ============================================================================

set folder $env(PATCH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The spares are RVT cells, so the RVT views alone are read.
read_liberty {*}$env(PATCH_LIBS)

# Only the kinds that the spare groups hold may be used. Tie cells are
# barred with the rest, because the patch has no constant outputs.
set_dont_use *
unset_dont_use $env(PATCH_CELLS)

# An output that copies an input becomes a wire, not a buffer
set_port_buffer -none

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

read_rtl -top eco_patch $folder/patch.v
set_thread_count $env(PATCH_THREADS)

# Without a clock the patch is built for area, which is the count of
# spares it takes.
synthesize -goal area -effort high
write_netlist -noattr $folder/patch_mapped.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                > $folder/patch_results.txt
report_cell_usage -flat       > $folder/patch_cells.txt
