# ==============================================================================
# ssr_top_shift.sdc    Top scan shift mode from release 2.1
# ==============================================================================

source constraints/ssr_top_shift.sdc
source constraints/ssr_clock_transition.sdc
