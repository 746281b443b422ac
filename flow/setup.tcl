# ============================================================================
# setup.tcl: libraries, corners and wire parasitics
# ============================================================================

source [file join [file dirname [info script]] wakefield_dq.cfg.tcl]

set flow_dir  [file dirname [info script]]
set flow_out  $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one. The register
# files have a single typical view, which both corners share.
define_corners slow fast

set lib_dir $platform/lib/NLDM
foreach {corner kit_corner} [list slow $slow_corner fast $fast_corner] {
    foreach flavor $vt_flavors {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${kit_corner}_nldm_$release
        }
    }
    read_liberty -corner $corner $lib_dir/$slice_sram.lib
    read_liberty -corner $corner $lib_dir/$store_sram.lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

proc read_constraints {{sdc ""}} {
    global platform dont_use_cells
    read_sdc [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}
