# ============================================================================
# environment.sdc: port drivers, loads and timing derates
# ============================================================================

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Loads
set_load $west_load  [get_ports -filter "direction == output" {drain_* replay_*}]
set_load $south_load [get_ports -filter "direction == output" {fill_* stchk_*}]
set_load $north_load [get_ports -filter "direction == output" {ahb_*}]
set_load $scan_load  [get_ports -filter "direction == output" {scan_*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port delays count from the mean clock arrival at the registers. Loads,
# drivers and derates must all be in place before this point.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival  [at_mean_arrival fab_clk]
