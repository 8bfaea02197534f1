# ==============================================================================
# ssr_top_capture.sdc    Top scan capture mode from release 2.1
# ==============================================================================

source constraints/ssr_top_capture.sdc
source constraints/ssr_clock_transition.sdc
