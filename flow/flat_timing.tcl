# ============================================================================
# flat_timing.tcl    Top and tiles timed flat at one corner
# ============================================================================

# The top and the eight tiles are read as netlists with their own
# parasitics, so paths into and out of the tiles are timed through the tile
# cells themselves rather than through the tile's timing view.
set corner   $::env(CORNER)
set mode     $::env(MODE)
set tile     $::env(TILE_RESULTS)
set top      $::env(TOP_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach {group stamp suffix} {
        SEQ    220123 lib
        INVBUF 220122 lib.gz
        SIMPLE 211120 lib.gz
        AO     211120 lib.gz
        OA     211120 lib.gz
    } {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}
    }
}

read_verilog $tile/final.v
read_verilog $top/final.v
link_design ssr_top

read_spef $top/final.spef
for {set row 0} {$row < 8} {incr row} {
    read_spef -path u_tile$row $tile/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ssr_top_$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -format full_clock_expanded -group_path_count 1

# The timer returns seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FAIL: flat timing of $mode at $corner"
    exit 1
}
puts "PASS: flat timing of $mode at $corner"
