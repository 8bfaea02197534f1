# ==============================================================================
# ssr_tile_shift.sdc    Tile scan shift mode from release 2.1
# ==============================================================================

source constraints/ssr_tile_shift.sdc
source constraints/ssr_clock_transition.sdc
