# Wakefield-DQ Deep sign-off limits, from the specification's targets for
# the deep derivative: thread banks of 512 entries in 32 two-port SRAMs of
# 128 x 64 and 64 store-check entries, with the clocks, modes and port
# budgets of the base block. The outline is set at the derivative's RTL
# freeze from the 54% starting utilization, 1.5 times as tall as wide.

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 80,000 standard cells of the derivative
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 3 mW a macro at full load, for IR analysis and power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 3.0

# Clocks, functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# Clocks, scan shift mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# West edge: issue/execute, adjacent
[[timing.port]]
name      = ["drain_*", "replay_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# South edge: load-store unit, across the core datapath
[[timing.port]]
name      = ["fill_*", "stchk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# North edge: AHB-Lite on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Test ports while the clocks run at speed
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Every port in scan shift, from the tester at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and resets in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the bench
[[goal]]
figure = "bench_capture_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_reinsert_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_max_fill_to_replay_cycles"
max    = 7

# A full slice: one thread's 512 entries captured and replayed in order
[[goal]]
figure = "bench_max_slice_entries"
min    = 512

# A full store check: 64 stores held in the CAM at once
[[goal]]
figure = "bench_max_store_entries"
min    = 64

# Outline fixed at the deep block's RTL freeze from the 54% starting utilization:
# die 173.664 x 259.200 um
[[goal]]
figure = "die_area_um2"
max    = 45014
