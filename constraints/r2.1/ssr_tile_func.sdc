# ==============================================================================
# ssr_tile_func.sdc    Tile functional mode from release 2.1
# ==============================================================================

source constraints/ssr_tile_func.sdc
source constraints/ssr_clock_transition.sdc
