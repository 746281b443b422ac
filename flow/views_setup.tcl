# ============================================================================
# views_setup.tcl: one corner's libraries for the hand-off views
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_DESIGN).cfg.tcl]

set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set corner    $::env(VIEWS_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# Each session loads a single corner. With both loaded, the timer gives
# every view the slow corner's clock-to-output times.
set kit_corners [dict create slow $slow_corner fast $fast_corner]
if {![dict exists $kit_corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $kit_corners]"
}
set kit_corner [dict get $kit_corners $corner]

source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $kit_corner

# ----------------------------------------------------------------------------
# View names
# ----------------------------------------------------------------------------

proc view_file {suffix} {
    global views_out design_name
    return [file join $views_out ${design_name}_$suffix]
}

# Kit LEFs, for sessions that link the netlist without the database
proc read_kit_lefs {} {
    global tech_lef platform vt_flavors slice_sram store_sram
    read_lef $tech_lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/$slice_sram.lef
    read_lef $platform/lef/$store_sram.lef
}
