# ----------------------------------------------------------------------------
# samphire_pue.limits.toml : sign-off limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "readout_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "readout_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# Any other clock is held to the core clock's period.
[[timing.clock]]
name           = "*"
modes          = ["func", "shift"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.30]
optional       = true

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name       = "*_axis_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = "test_mode"
modes     = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name       = "mem_test_*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_clock"
min    = 0.83

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 3678.72 x 816.48 um die, from the routed area at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 3003700

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 4.4
max    = 4.6

# ----------------------------------------------------------------------------
# Power, recovered in release 1.2
# ----------------------------------------------------------------------------

# 10% below release 1.1's 64.15 mW, on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max    = 57.7

# The window covers at least the cycles that the workload measures
[[goal]]
figure = "power_window_ratio"
value  = "workload_ns / (bench_cycles * period_ns)"
min    = 1.0

[power]
workload = "+test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"
