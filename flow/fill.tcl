# ============================================================================
# fill.tcl    Filler cells in every row gap
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/9_detail_route.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/10_fill.odb
