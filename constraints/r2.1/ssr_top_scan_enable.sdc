# ==============================================================================
# ssr_top_scan_enable.sdc    Top scan enable mode from release 2.1
# ==============================================================================

source constraints/ssr_top_scan_enable.sdc
source constraints/ssr_clock_transition.sdc
