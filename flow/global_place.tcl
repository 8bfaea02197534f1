# ============================================================================
# global_place.tcl    Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/3_scan_swap.odb
source $::env(FLOW_DIR)/timing.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
