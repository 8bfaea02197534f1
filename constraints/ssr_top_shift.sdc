# ==============================================================================
# ssr_top_shift.sdc    Pitcairn-SSR top, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports test_clk]

# Every interface is clocked by test_clk through the root muxes. The async
# bounds leave the tester its 4000 ps of the 10000 ps cycle.
set core_clock       test_clk
set cfg_clock        test_clk
set core_async_bound 6000
set cfg_async_bound  6000
set scan_budget      4000

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift mode: test_clk replaces both clocks at the roots, the reset
# synchronizers are bypassed, the clamps are open and the tile clock gate is on.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

source constraints/ssr_top_common.sdc
