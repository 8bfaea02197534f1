# ------------------------------------------------------------------------------
# ssr_tile.limits.toml    Pitcairn-SSR tile, specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 46000                       # twice the 23,000-cell estimate

# the tile's share of the 2.4% drop at workload power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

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
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# outline at RTL freeze: 58% utilization of the frozen RTL's synthesized
# area with taps (91.21 x 50.76 um)
[[goal]]
figure = "die_area_um2"
max    = 4630
