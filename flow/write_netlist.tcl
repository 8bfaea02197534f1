# ============================================================================
# write_netlist.tcl    Netlist of a saved stage
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $::env(DB)
write_verilog $::env(NETLIST_OUT)
