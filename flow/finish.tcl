# ============================================================================
# finish.tcl    Final database, netlist, parasitics and reports
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/10_fill.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db  $results/final.odb
write_def $results/final.def

# Fillers have no Liberty cell, so their masters are found in the LEF.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $fill_cells {
            if {[string match $pattern [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $fillers $results/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corners
report_clock_skew
foreach corner $corners {
    report_clock_skew -corner $corner
    report_checks -path_delay max -corner $corner -format full_clock_expanded
    report_checks -path_delay min -corner $corner -format full_clock_expanded
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
