# ============================================================================
# crossings.sdc: paths between the core and fabric clocks
# ============================================================================

# The two clocks have no phase relation, so every path from one to the
# other is a crossing. Each is bounded by the shorter period with the clock
# trees left out, and has no hold check. Within that bound a qualified word
# settles before its synchronized request can select it, and a synchronizer
# gets a full period to settle. The exceptions name the clocks and not the
# registers, so a crossing register added later, also on a spare flop, is
# constrained like the others; the sign-off crossing check judges the
# structure of each crossing.
set crossing_bound [expr {min($core_period, $fab_period)}]

# ----------------------------------------------------------------------------
# Fabric to core
# ----------------------------------------------------------------------------

# Synchronizer levels, the configuration word and the counter select
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Core to fabric
# ----------------------------------------------------------------------------

# Synchronizer levels and the counter snapshot
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
