# ==============================================================================
# ssr_top_scan_enable.sdc    Pitcairn-SSR top, scan enable switching
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports test_clk]

# As in capture, test_clk reaches both roots and the tester drives and
# strobes every port on it.
set core_clock       test_clk
set cfg_clock        test_clk
set core_async_bound 6000
set cfg_async_bound  6000
set scan_budget      4000

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode is static through a test session. It changes only while
# clk_core, clk_cfg and test_clk are low, so it keeps its case analysis.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free in this mode, so that each scan flop times both its D
# and its SI path and scan_en itself is timed to every SE pin, falling from
# shift into capture and rising from capture into shift.

source constraints/ssr_top_common.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en has the chain ports' tester window, 0 to 4000 ps after a rising
# edge of test_clk, counted from the mean clock arrival at the registers.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0            [get_ports scan_en]
