# ==============================================================================
# dfu.limits.toml -- Driftwood-DFU sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner                     = "SS"
macro_mw.fakeregfile_64x64 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 3.333
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West edge, issue unit
[[timing.port]]
name      = ["iss_*", "wk_*", "gnt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.72]
output_ns = [0.0, 0.72]

# North edge, load-store unit
[[timing.port]]
name      = ["ld_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["res_*", "st_*"]
modes     = ["func"]
output_ns = [0.0, 0.50]

# South edge, AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.3]
output_ns = [0.0, 1.3]

# Reset and scan ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_multiplier_groups"
min    = 2
max    = 4

[[goal]]
figure = "cycles_per_multiply_times_groups"
value  = "bench_cycles_per_multiply * bench_multiplier_groups"
max    = 12.0

[[goal]]
figure = "writeback_latency_less_passes"
value  = "bench_grant_to_writeback_cycles - 12 / bench_multiplier_groups"
max    = 14.0

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 177.478 x 112.544 um die (1.58:1): synthesized cells and macros at 52% of
# the core, with the pin margin around it
[[goal]]
figure = "die_area_um2"
min    = 19950.0
max    = 20000.0
