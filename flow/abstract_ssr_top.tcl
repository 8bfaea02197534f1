# ============================================================================
# abstract_ssr_top.tcl    Top abstract for chip integration
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

# The top uses every layer up to M9, so the abstract blocks them all.
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
