# ============================================================================
# global_route_test_hold.tcl    Top global routing with test mode hold
# ============================================================================

# The release's stage comes first and writes its database, which is then
# repaired once more and written again under the same name.
source $::env(FLOW_DIR)/global_route_ssr_top.tcl

# ----------------------------------------------------------------------------
# AXI4-Lite hold in the test modes
# ----------------------------------------------------------------------------

# In shift, capture and scan_enable test_clk clocks both domains, so the
# AXI4-Lite inputs are timed from the mean arrival of every register, which
# is clk_core's, and not from clk_cfg's. The first release 2.1 top missed
# hold there by 0.8 ps at FF (s_axil_wdata[8]). The repair takes that start
# beside the functional one.
#
# Flat timing takes the mean over the tiles' registers too, which lies up to
# 35 ps before the top's at FF, and the release 2.3 top missed flat hold by
# 7.5 ps there on 29 AXI4-Lite inputs. Release 2.3 therefore repairs against
# a start AXIL_HOLD_LEAD ps earlier.
set axil_lead [expr {[info exists ::env(AXIL_HOLD_LEAD)] ? -$::env(AXIL_HOLD_LEAD) : 0}]
set_input_delay {*}$core_outside -min $axil_lead -add_delay $axil_in

set existing [instance_names $block]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
join_fences $block $existing
detailed_placement
global_route -end_incremental -congestion_report_file $results/8_congestion_test_hold.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay min -through $axil_in -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/8_global_route.odb
write_guides $results/8_global_route.guide
