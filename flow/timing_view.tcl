# ============================================================================
# timing_view.tcl    Liberty view of a level at one corner
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb

# The view is written without input drivers, since a model would count the
# clock port's driving cell into every arc. The level above adds its own
# drivers. VIEW_SDC, where it is given, replaces the functional SDC so that
# the view keeps the arcs of scan_en and the chain ports.
set ::no_drivers 1
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set ::env(SDC) $::env(VIEW_SDC)
}
source $::env(FLOW_DIR)/timing.tcl
read_spef $results/final.spef

report_corners
report_clock_skew

# VIEW_HOOK, where it is given, sets the timer as the sign-off timer reads
# the arcs before the view is written (Pitcairn-SSR Tools, section 6.5).
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
    source $::env(VIEW_HOOK)
}

write_timing_model -library_name ${top_module}_$corners -cell_name $top_module $::env(VIEW)
