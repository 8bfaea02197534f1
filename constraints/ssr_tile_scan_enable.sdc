# ==============================================================================
# ssr_tile_scan_enable.sdc    Pitcairn-SSR tile, scan enable switching
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports clk]
set tile_clock  test_clk
set scan_budget 5000

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# scan_en is left free in this mode, so that each scan flop times both its D
# and its SI path and scan_en itself is timed to every SE pin, falling from
# shift into capture and rising from capture into shift.

source constraints/ssr_tile_common.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The tester switches scan_en within the chain ports' window after a rising
# edge of test_clk. The minimum is 0 ps at the tile pin, which leaves out the
# delay of the top's scan_en tree ahead of it.
set_input_delay {*}$spine_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$spine_outside -min 0            [get_ports scan_en]
