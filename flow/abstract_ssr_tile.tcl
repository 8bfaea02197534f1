# ============================================================================
# abstract_ssr_tile.tcl    Tile abstract and timing view for the top
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

# The tile blocks every layer that it uses, so the top routes over it only
# above its grid.
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)

# Written from a placed tile with ideal clocks, this view is an estimate
# until it is written again from the routed tile.
write_timing_model -library_name ssr_tile -cell_name ssr_tile $::env(TILE_LIB)
