# ============================================================================
# detail_route_ssr_top.tcl    Top detailed routing on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The tile abstracts block M1 to M6, so over the tiles the top routes on M7
# alone, between the VDD_SPLAT and VSS straps.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/9_route_drc.rpt -verbose 1

write_db $results/9_detail_route.odb
