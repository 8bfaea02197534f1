# ==============================================================================
# ssr_top_capture.sdc    Pitcairn-SSR top, scan capture mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports test_clk]

# The tester drives and strobes every port on test_clk, as in shift. The
# functional ports keep their own budgets, which are tighter than the tester
# needs, and the chain ports and the async bounds leave it 4000 ps of the
# 10000 ps cycle.
set core_clock       test_clk
set cfg_clock        test_clk
set core_async_bound 6000
set cfg_async_bound  6000
set scan_budget      4000

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Capture mode: test_clk replaces both clocks at the roots, the reset
# synchronizers are bypassed, the clamps are open and the tile clock gate is
# on. The tester holds both resets high through the capture cycle.
set_case_analysis 1 [get_ports test_mode]

# Capture mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ssr_top_common.sdc
