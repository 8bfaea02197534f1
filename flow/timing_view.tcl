# ============================================================================
# timing_view.tcl    Liberty view of a level at one corner
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

# The view is written without input drivers, since a model would count the
# clock port's driving cell into every arc. The level above adds its own
# drivers.
set ::no_drivers 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_spef $results/final.spef

report_corners
report_clock_skew

write_timing_model -library_name ${top_module}_$corners -cell_name $top_module $::env(VIEW)
