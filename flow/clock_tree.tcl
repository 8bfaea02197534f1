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
# A clock gate that drives a few nearby flops and nothing else needs no
# tree of its own. A buffer behind each such gate would cost more power than
# the gate saves, and its delay would put the flops behind the port skew
# bound. Each such gate is moved to the middle of its flops, and a stronger
# one takes the place of a gate whose flops are spread. Trees are then built
# on the clock ports' nets, balanced through the gates, and on the nets of
# gates whose flops lie further apart.
set block  [ord::get_db_block]
set direct 0
set gated  {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net   [[$inst findITerm GCLK] getNet]
    set sinks {}
    set other 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set load [[$pin getInst] getMaster]
        if {[$load isSequential] && ![string match ICG* [$load getName]] && [[$pin getMTerm] getName] eq "CLK"} {
            lappend sinks [[$pin getInst] getLocation]
        } else {
            incr other
        }
    }
    if {$other > 0 || [llength $sinks] > $cts_gate_direct_sinks} {
        lappend gated [$net getName]
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $sinks { lindex $point 0 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $sinks { lindex $point 1 }]] / [llength $sinks]}]
    set span 0
    foreach point $sinks {
        set span [expr {max($span, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    if {[ord::dbu_to_microns $span] > $cts_gate_tree_span} {
        lappend gated [$net getName]
        continue
    }
    if {[ord::dbu_to_microns $span] > $cts_gate_direct_span} {
        $inst swapMaster [[ord::get_db] findMaster $cts_gate_far_cell]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr direct
}
if {$direct > 0} {
    detailed_placement
}

set tree_nets {}
if {$direct > 0} {
    foreach port $scan_clock_ports {
        lappend tree_nets [[[$block findBTerm $port] getNet] getName]
    }
    lappend tree_nets {*}$gated
    puts "clock_tree: $direct gates drive their flops directly, trees on $tree_nets"
    set tree_nets [list -clk_nets $tree_nets]
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew {*}$tree_nets
detailed_placement

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Release 2.3 upsizes each clock gate whose estimated slew at its loads is
# over GATE_SLEW_MAX ps, because the wire behind some gates that drive their
# flops directly took them over the clock transition target at SS. The
# estimate of the placement reads a few ps above the extracted slew.
if {[info exists ::env(GATE_SLEW_MAX)]} {
    set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    set upsized 0
    foreach cell [get_cells -hierarchical *] {
        set size [lsearch -exact $gate_sizes [get_property $cell ref_name]]
        if {$size < 0} {
            continue
        }
        set net   [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        while {$size < [llength $gate_sizes] - 1} {
            set worst [tcl::mathfunc::max 0 {*}[lmap pin $loads { get_property $pin slew_max }]]
            if {$worst <= $::env(GATE_SLEW_MAX)} {
                break
            }
            incr size
            replace_cell $cell [lindex $gate_sizes $size]
            incr upsized
        }
    }
    puts "clock_tree: $upsized clock gate sizes raised for slew"
    detailed_placement
    estimate_parasitics -placement
}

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

# scan_en has no timing in the functional constraints. Release 2.3 repairs
# its hold against the start of its scan_enable window, the mean clock
# arrival, as the top does, because two SE pins on the port buffer's net
# missed hold by 7.9 ps at FF in that mode.
if {[info exists ::env(SCAN_ENABLE_HOLD)]} {
    set_input_delay {*}$::spine_outside -min 0 [get_ports scan_en]
}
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
