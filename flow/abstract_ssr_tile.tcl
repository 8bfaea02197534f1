# ============================================================================
# abstract_ssr_tile.tcl    Tile abstract for the top
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

# The tile blocks every layer that it uses, so the top routes over it only
# above its grid.
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
