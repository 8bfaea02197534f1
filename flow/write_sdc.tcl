# ============================================================================
# write_sdc.tcl    Resolved constraints of one mode for hand-off
# ============================================================================

# The mode file sources shared pieces and the sign-off helper, so the
# hand-off copy is written out resolved, with clocks propagated.
source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
