# ============================================================================
# func.sdc: functional mode constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode values (ps, fF)
# ----------------------------------------------------------------------------

# The core period is the speed grade's. Each sign-off configuration's func
# mode sets CORE_PERIOD_PS, and the make files set it for synthesis, layout
# and the project's checks. Without it the constraints stop.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS, the core clock period in ps, is not set"
}
set core_period   $::env(CORE_PERIOD_PS)
set fab_period    2500

set west_delay     440
set west_load        3
set south_delay    625
set south_load      10
set north_delay   1125
set north_load       5
set scan_delay     625
set scan_load        5

# ----------------------------------------------------------------------------
# Clocks and environment
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc

# The layout flow may set ::scan_enable_free to time and repair the shift
# paths as well. Sign-off never sets it.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # Scan muxes and clock gate test enables at their functional value
    set_case_analysis 0 [get_ports scan_en]
}

source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source $constraints/west.sdc
source $constraints/south.sdc
source $constraints/north.sdc

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

source $constraints/crossings.sdc
source $constraints/resets.sdc
