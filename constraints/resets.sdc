# ============================================================================
# resets.sdc: asynchronous reset pins
# ============================================================================

# The input delays give the timer a start at each pin, and the bounds
# below take the place of their setup checks.
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$fab_arrival  0 [get_ports fab_rst_n]

# Core reset pin, asynchronous, sampled only by dq_reset_sync
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset pin, no hold check at an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]

# Fabric reset pin, asynchronous, sampled only by dq_reset_sync
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Fabric reset pin, no hold check at an asynchronous input
set_false_path -hold -from [get_ports fab_rst_n]
