# ============================================================================
# route_ssr_top.tcl    Top global and detailed routing to M7
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/7_clock_tree.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $results/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The tile abstracts block M1 to M6, so over the tiles the top routes on M7
# alone.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/8_route_drc.rpt -verbose 1

write_db $results/8_route.odb
write_def $results/8_route.def
