# Wakefield-DQ 1 GHz speed grade: the specification's targets with the
# core clock at 1.0 GHz. The same layout is also signed off at 0.8 GHz
# under wakefield_dq.limits.toml, so outline, pins and ports stay those
# of release 1.0.

kind = "block"
kit  = "asap7"

# Ceiling: twice the first planned 50,000 standard cells, above the
# 62,000 that synthesis gives at 32 store-check entries
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 3 mW a macro at full load at 0.8 GHz, scaled with the clock to 1.0 GHz
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 3.75
macro_mw.fakeregfile_64x64  = 3.75

# Clocks, functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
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

# Port budgets stay in ns as at 0.8 GHz: the neighbours' share of each
# path does not shrink with this block's clock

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

# Outline fixed at RTL freeze from the 54% starting utilization:
# die 134.352 um x 200.880 um, 1.5 times as tall as wide
[[goal]]
figure = "die_area_um2"
max    = 26989
