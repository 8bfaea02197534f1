# ============================================================================
# global_route_ssr_top.tcl    Top global routing and repair
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/regions_ssr_top.tcl
read_db $results/7_clock_tree.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $results/8_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners

# No repair_design here. On global routes the router's repair buffers
# every net into or over a tile for sharper edges against crosstalk, which
# no limit asks for, and the 3,300 buffers that it adds crowd the spine.
# Slew and load were repaired at placement and are reported below.
set existing [instance_names $block]
set test_controls [get_ports $test_control_ports]
global_route -start_incremental
unset_case_analysis $test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_controls
join_fences $block $existing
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
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/8_global_route.odb
write_guides $results/8_global_route.guide
