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

# The kit's clock gates put a condition on one clock-to-output fall arc that
# holds whenever SE is 1. The timer then drops the unconditional arc, which
# alone carries the rising edge, so with test_mode at 1 no tile register sees
# a clock edge. Each register library is read from a run-time copy without
# that condition, as the sign-off reads it.
set gate_condition {(timing_type : combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";}

foreach vt {RVT LVT SLVT} {
    foreach {group stamp suffix} {
        SEQ    220123 lib
        INVBUF 220122 lib.gz
        SIMPLE 211120 lib.gz
        AO     211120 lib.gz
        OA     211120 lib.gz
    } {
        set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}
        if {$group ne "SEQ"} {
            read_liberty $library
            continue
        }
        set file [open $library]
        set text [read $file]
        close $file
        set arcs [regsub -all $gate_condition $text {\1} text]
        set copy [file tempfile copy_name]
        puts -nonewline $copy $text
        close $copy
        read_liberty $copy_name
        file delete $copy_name
        puts "libraries: $arcs clock gate arcs made unconditional in [file tail $library]"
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

# ----------------------------------------------------------------------------
# Clocked registers
# ----------------------------------------------------------------------------

# The reports above have run the search. A register whose clock pin
# switches but never sees a clock on its active edge drops out of every
# check without a message, so each one is counted. Clock pins that the mode
# holds constant (the tiles in func_off) are left out.
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    set paths [$vertex path_iterator $active max]
    set reached [$paths has_next]
    $paths finish
    if {$active eq "" || !$reached || ![sta::is_clock $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
foreach name [lrange [lsort $unclocked] 0 9] {
    puts "unclocked: $name"
}

# ----------------------------------------------------------------------------
# Transfers between clk_core and clk_cfg
# ----------------------------------------------------------------------------

# The integration notes bound the skew that the SoC may leave between the
# two clock ports by these slacks.
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    if {[get_clocks -quiet $from] eq "" || [get_clocks -quiet $to] eq ""} {
        continue
    }
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {![llength $paths]} {
            puts "FAIL: no $check path from $from to $to"
            exit 1
        }
        puts [format "flat %s %s %s to %s %s %.1f ps" $mode $corner $from $to $check \
                  [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
}

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------

# Where scan_en is free, its worst paths into the top's SE pins and into the
# tiles' are given apart, since the tile views carry no scan_en arcs and
# only this run times the tiles' part.
set enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
if {[llength $enable_loads] && [sta::pin_sim_logic_value [lindex $enable_loads 0]] ni {0 1}} {
    foreach {delay check} {max setup min hold} {
        set worst [dict create top "" tiles ""]
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set part [expr {[string match u_tile* [get_full_name [$path pin]]] ? "tiles" : "top"}]
            set slack [expr {[$path slack] * 1e12}]
            if {[dict get $worst $part] eq "" || $slack < [lindex [dict get $worst $part] 0]} {
                dict set worst $part [list $slack [get_full_name [$path pin]]]
            }
        }
        foreach part {top tiles} {
            if {[dict get $worst $part] eq ""} {
                puts "FAIL: no scan_en $check path into the $part"
                exit 1
            }
            puts [format "flat %s %s scan_en %s %s %.1f ps at %s" $mode $corner $check $part {*}[dict get $worst $part]]
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The timer returns seconds.
set setup      [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold       [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns  [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns   [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set setup_over [sta::endpoint_violation_count max]
set hold_over  [sta::endpoint_violation_count min]
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
puts [format "flat %s %s tns %.1f ps and %.1f ps, %d and %d of %d endpoints failing, %d registers unclocked" \
          $mode $corner $setup_tns $hold_tns $setup_over $hold_over [sta::endpoint_count] [llength $unclocked]]
if {$setup < 0 || $hold < 0 || [llength $unclocked] > 0} {
    puts "FAIL: flat timing of $mode at $corner"
    exit 1
}
puts "PASS: flat timing of $mode at $corner"
