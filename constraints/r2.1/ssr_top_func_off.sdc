# ==============================================================================
# ssr_top_func_off.sdc    Top functional, tiles off mode from release 2.1
# ==============================================================================

source constraints/ssr_top_func_off.sdc
source constraints/ssr_clock_transition.sdc
