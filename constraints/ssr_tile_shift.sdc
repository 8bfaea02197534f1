# ==============================================================================
# ssr_tile_shift.sdc    Pitcairn-SSR tile, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports clk]
set tile_clock  test_clk

# The tile's chain ports are reached over the tile from the die edge, so the
# top's 4000 ps tester budget grows by 1000 ps for that route.
set scan_budget 5000

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

source constraints/ssr_tile_common.sdc
