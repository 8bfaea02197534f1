# ==============================================================================
# ssr_top_func_on.sdc    Top functional, tiles on mode from release 2.1
# ==============================================================================

source constraints/ssr_top_func_on.sdc
source constraints/ssr_clock_transition.sdc
