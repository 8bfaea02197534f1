# ============================================================================
# clock_tree.tcl    Clock tree, timing repair at two corners
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew
detailed_placement

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Scan shift paths are timed only with the enable free, so hold repair sees
# them. The functional case is set again for the reports.
set test_controls [get_ports $test_control_ports]
unset_case_analysis $test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_controls

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/7_clock_tree.odb
write_def $results/7_clock_tree.def
