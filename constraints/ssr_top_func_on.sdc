# ==============================================================================
# ssr_top_func_on.sdc    Pitcairn-SSR top, functional mode with tiles on
# ==============================================================================

source constraints/ssr_top_functional.sdc
source constraints/ssr_top_common.sdc
