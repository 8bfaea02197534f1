# ============================================================================
# global_route.tcl    Global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/7_clock_tree.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_report_file $results/8_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners

set test_controls [get_ports $test_control_ports]
global_route -start_incremental
unset_case_analysis $test_controls
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_controls
detailed_placement
global_route -end_incremental -congestion_report_file $results/8_congestion_repair.rpt

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/8_global_route.odb
write_guides $results/8_global_route.guide
