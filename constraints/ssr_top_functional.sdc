# ==============================================================================
# ssr_top_functional.sdc    Pitcairn-SSR top, functional clocks and controls
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_cfg is divided by two outside the block with its rising edges on every
# other clk_core edge, so it is a generated clock of clk_core at its own port
# and the transfers between the two are timed as synchronous.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]

set core_clock       clk_core
set cfg_clock        clk_cfg
set core_async_bound 1000
set cfg_async_bound  2000

# With scan_en at 0 the chain ports carry no data, and the chains of the top
# run from the south edge to the west block. They keep a nominal outside
# share of 100 ps, so that every port stays constrained.
set scan_budget      100

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional modes: the root muxes select clk_core and clk_cfg, the reset
# synchronizers are in use and the clamps and tile clock gate follow control.
set_case_analysis 0 [get_ports test_mode]

# Functional modes: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
