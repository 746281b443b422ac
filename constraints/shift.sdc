# ============================================================================
# shift.sdc: scan shift mode constraints
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode values (ps, fF)
# ----------------------------------------------------------------------------

set core_period  10000
set fab_period   10000

set west_delay    2500
set west_load        5
set south_delay   2500
set south_load       5
set north_delay   2500
set north_load       5
set scan_delay    2500
set scan_load        5

# ----------------------------------------------------------------------------
# Clocks and environment
# ----------------------------------------------------------------------------

source $constraints/clocks.sdc

# Every scan flop takes its scan input and every clock gate is open while
# the chains shift.
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

source $constraints/west.sdc
source $constraints/south.sdc
source $constraints/north.sdc

# Resets
set_input_delay {*}$core_arrival -max $scan_delay [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0           [get_ports core_rst_n]
set_input_delay {*}$fab_arrival  -max $scan_delay [get_ports fab_rst_n]
set_input_delay {*}$fab_arrival  -min 0           [get_ports fab_rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

source $constraints/crossings.sdc
