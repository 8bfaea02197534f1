# ==============================================================================
# ssr_top_func_off.sdc    Pitcairn-SSR top, functional mode with tiles off
# ==============================================================================

source constraints/ssr_top_functional.sdc

# ------------------------------------------------------------------------------
# Rail off
# ------------------------------------------------------------------------------

# The rail is off, so the clamp enable register holds the pass input of every
# tile output clamp low and the clamped bits are constant 0.
set_case_analysis 0 [get_pins {u_clamp?.g_bit*.u_and/B}]

# The tile clock gate is shut while the rail is off, so no tile register is
# clocked and nothing is timed inside or out of the tiles.
set_case_analysis 0 [get_pins {u_tile_clock_gate.u_icg/ENA}]

source constraints/ssr_top_common.sdc
