# ============================================================================
# detail_route.tcl    Detailed routing on M2 to M5
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# M6 holds the tile's grid and supply pins, so signals stop at M5.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/9_route_drc.rpt -verbose 1

write_db $results/9_detail_route.odb
