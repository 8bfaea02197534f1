# ============================================================================
# timing_view.tcl    Tile Liberty view at one corner
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

# The view is written without input drivers, since a model would count the
# clock port's driving cell into every arc. The top adds its own drivers.
set ::no_drivers 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_spef $results/final.spef

report_corners
report_clock_skew

write_timing_model -library_name ssr_tile_$corners -cell_name ssr_tile $::env(VIEW)
