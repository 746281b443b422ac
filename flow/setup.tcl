# ============================================================================
# setup.tcl: libraries, corners and wire parasitics
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_DESIGN).cfg.tcl]

set flow_dir  [file dirname [info script]]
set flow_out  $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one. The register
# files have a single typical view, which both corners share.
define_corners slow fast
source [file join $flow_dir libraries.tcl]
read_corner_libraries $slow_corner slow
read_corner_libraries $fast_corner fast

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

proc read_constraints {{sdc ""}} {
    global platform dont_use_cells
    read_sdc [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}
