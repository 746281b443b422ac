# ============================================================================
# crossings.sdc: paths between the core and fabric clocks
# ============================================================================

# The two clocks have no phase relation, so every crossing is bounded by
# the shorter period with the clock trees left out, and has no hold check.
# Within that bound a qualified word settles before its synchronized
# request can select it.
set crossing_bound [expr {min($core_period, $fab_period)}]

set core_first    [get_pins -filter "full_name =~ *.stage1*/D" [all_registers -clock core_clk -data_pins]]
set fab_first     [get_pins -filter "full_name =~ *.stage1*/D" [all_registers -clock fab_clk  -data_pins]]
set config_copy   [get_pins {*.u_cdc.cfg_thread_enable*/D *.u_cdc.cfg_yield*/D}]
set snapshot_core [get_pins *.u_cdc.snap_value*/D]
set snapshot_fab  [get_pins *.ahb_hrdata*/D]

# ----------------------------------------------------------------------------
# Fabric to core
# ----------------------------------------------------------------------------

# Request and reset status levels into the first stage of dq_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_first
# Request and reset status levels, no hold check into a synchronizer
set_false_path -hold -from [get_clocks fab_clk] -to $core_first

# Configuration word, held stable from the request to the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $config_copy
# Configuration word, loaded only while it is held
set_false_path -hold -from [get_clocks fab_clk] -to $config_copy

# Counter select, held stable while the core takes its snapshot
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $snapshot_core
# Counter select, loaded only while it is held
set_false_path -hold -from [get_clocks fab_clk] -to $snapshot_core

# ----------------------------------------------------------------------------
# Core to fabric
# ----------------------------------------------------------------------------

# Acknowledge and reset status levels into the first stage of dq_sync
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $fab_first
# Acknowledge and reset status levels, no hold check into a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $fab_first

# Counter snapshot, held stable for the whole counter read handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $snapshot_fab
# Counter snapshot, loaded only while it is held
set_false_path -hold -from [get_clocks core_clk] -to $snapshot_fab
