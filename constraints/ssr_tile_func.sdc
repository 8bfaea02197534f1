# ==============================================================================
# ssr_tile_func.sdc    Pitcairn-SSR tile, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk]
set tile_clock  clk_core

# The chains are idle in this mode. Their ports are still timed, with the
# top's 400 ps and 100 ps for the route over the tile, so that they stay
# constrained without an exception.
set scan_budget 500

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ssr_tile_common.sdc
