# ------------------------------------------------------------------------------
# ssr_top.limits.toml    Pitcairn-SSR top level, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                       # twice the 15,000-cell estimate

# 3% at 1.25x workload power is 2.4% at the workload power; the top keeps 2.0
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func_on", "func_off"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func_on", "func_off"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# surfel input, west edge
[[timing.port]]
name      = ["s_axis_surfel_*"]
modes     = ["func_on", "func_off", "shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# pixel output, east edge
[[timing.port]]
name      = ["m_axis_pix_*"]
modes     = ["func_on", "func_off", "shift"]
output_ns = [0.0, 0.50]

# control, south edge
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func_on", "func_off", "shift"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

# scan shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"
min    = 100

# outline at RTL freeze: 58% tile and 54% top logic utilization, channels of
# at most 12 um, from the frozen RTL's synthesized area (405.3 x 114.2 um)
[[goal]]
figure = "die_area_um2"
max    = 46300
