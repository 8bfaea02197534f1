# ============================================================================
# joint_inputs_func_off.tcl    laypnr joint inputs on a func_off path
# ============================================================================

foreach {name value} {
    FLOW_DIR flow
    LEVEL    ssr_top
    RESULTS  build/ssr_top
    TILE_LEF build/ssr_tile/ssr_tile.lef
    TILE_LIB build/ssr_tile/ssr_tile.lib
    CORNERS  SS
    THREADS  4
    SDC      constraints/ssr_top_func_off.sdc
} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libs.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
read_spef $results/final.spef

# ----------------------------------------------------------------------------
# Path with and without joint inputs
# ----------------------------------------------------------------------------

set launch  {u_normalizer.normal_low[2][0]$_DFF_P_/CLK}
set capture {u_normalizer.normal_mean[2][8]$_DFF_P_/D}

foreach pin [list $launch $capture] {
    if {[get_pins -quiet $pin] eq ""} {
        puts "FAIL: no pin $pin in $results/final.odb"
        exit 1
    }
}

# The gate is named by synthesis, so its arcs are shown only where it
# still exists.
set gate   _17516_
set slacks {}
foreach joint {1 0} {
    set_joint_inputs $joint
    puts "set_joint_inputs $joint"
    report_checks -path_delay max -from [get_pins $launch] -to [get_pins $capture] \
        -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 3
    if {[get_cells -quiet $gate] ne ""} {
        report_dcalc -from [get_pins $gate/B1] -to [get_pins $gate/Y] -digits 3
    }
    set paths [find_timing_paths -path_delay max -from [get_pins $launch] -to [get_pins $capture]]
    if {![llength $paths]} {
        puts "FAIL: no timed path from $launch to $capture"
        exit 1
    }
    dict set slacks $joint [get_property [lindex $paths 0] slack]
}

puts [format "joint inputs 1: %.1f ps, joint inputs 0: %.1f ps, difference %.1f ps" \
    [dict get $slacks 1] [dict get $slacks 0] [expr {[dict get $slacks 0] - [dict get $slacks 1]}]]
