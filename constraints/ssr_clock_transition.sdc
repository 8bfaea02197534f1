# ==============================================================================
# ssr_clock_transition.sdc    Clock transition target from release 2.1
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# 80 ps at SS, from the register setup and hold tables. The tree builder aims
# at it, and the default of 320 ps from the libraries would let the hold
# window of every register grow by up to 28 ps.
set_max_transition 80 -clock_path [all_clocks]
