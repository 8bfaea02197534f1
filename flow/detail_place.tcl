# ============================================================================
# detail_place.tcl    Repair, legalization and placed timing
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/5_scan_stitch.odb
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {$place_buffer_ports} {
    buffer_ports
}

# The functional constraints hold the test controls constant, which hides
# their fanout from repair. The case is lifted while repair_design builds
# their buffer trees, and set again for the reports.
set test_controls [get_ports $test_control_ports]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
