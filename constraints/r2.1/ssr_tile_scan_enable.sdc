# ==============================================================================
# ssr_tile_scan_enable.sdc    Tile scan enable mode from release 2.1
# ==============================================================================

source constraints/ssr_tile_scan_enable.sdc
source constraints/ssr_clock_transition.sdc
