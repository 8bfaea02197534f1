# ============================================================================
# clock_tree_ssr_top.tcl    Top clock trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/regions_ssr_top.tcl
read_db $results/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tile views give each tile's own clock latency (max_clock_tree_path),
# which the tree builder counts when it balances the tile pins on clk_tile
# against the top's registers. Clock nets keep the default spacing, because
# the spine has no tracks to spare for a wider rule.
set existing [instance_names $block]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -apply_ndr none
join_load_fences $block $existing
detailed_placement

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_clock_skew

# ----------------------------------------------------------------------------
# clk_cfg balance
# ----------------------------------------------------------------------------

# clk_cfg has a few dozen registers and a short tree, while clk_core spans
# the die and clocks the tiles, so the paths between the two would see the
# difference as skew and the port budgets of the two would count from far
# apart. Buffers are put ahead of the clk_cfg tree root, behind its clock
# mux so that shift mode keeps the balance, until the mean register
# arrivals at the slow corner agree to within half a buffer.
set existing  [instance_names $block]
set core_mean [mean_clock_arrival clk_core SS]
set cfg_mean  [mean_clock_arrival clk_cfg SS]
puts [format "clock_tree: mean arrival clk_core %.1f ps, clk_cfg %.1f ps" $core_mean $cfg_mean]

set mux_output [[$block findInst $cfg_mux] findITerm $cfg_mux_output]
set mux_box    [[$block findInst $cfg_mux] getBBox]
set mux_x      [ord::dbu_to_microns [$mux_box xMin]]
set mux_y      [ord::dbu_to_microns [$mux_box yMin]]
set added 0
set step 0.0
while {$added < $cfg_balance_max} {
    set gap [expr {$core_mean - $cfg_mean}]
    if {$gap < $step / 2 || $gap < 2.0} {
        break
    }
    set loads {}
    foreach iterm [[$mux_output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    insert_buffer -buffer_cell $cfg_balance_buffer -load_pins $loads \
        -location [list $mux_x $mux_y] -buffer_name clk_cfg_balance_buffer -net_name clk_cfg_balance
    incr added
    estimate_parasitics -placement
    set before $cfg_mean
    set cfg_mean [mean_clock_arrival clk_cfg SS]
    set step [expr {$cfg_mean - $before}]
}
puts [format "clock_tree: %d balance buffers, mean arrival clk_cfg %.1f ps" $added $cfg_mean]
join_fences $block $existing
detailed_placement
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
set existing [instance_names $block]
set test_controls [get_ports $test_control_ports]
unset_case_analysis $test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# In release 2.0 test_mode drives the normalizer's gate next to its port at
# the east end directly, and the release 1.x timing repair then no longer
# strings repeaters to its loads at the west end, which leaves the net far
# over the slew limit. Repair buffers the test control nets, the chain
# inputs and every net still over its slew limit here, with every other net
# held, since a full repair at this stage crowds the east block. Long chain
# links from the ports and between the blocks reached their SI pins at over
# 1 ns of slew in the trials. The release 1.x tops skip this step.
if {[info exists ::env(REPAIR_TEST_CONTROLS)]} {
    set repair_nets [lmap port [get_ports [concat $test_control_ports scan_in*]] { get_full_name [get_nets -of_objects $port] }]
    set over {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend over [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]
        }
    }

    # Repair does not cut a port's own net, so a port whose net is over its
    # limit gets a buffer at its pin first, and repair takes the buffer's net.
    foreach name [lsort -unique $over] {
        set net [$block findNet $name]
        if {[llength [$net getBTerms]] != 1} {
            lappend repair_nets $name
            continue
        }
        set port [lindex [$net getBTerms] 0]
        set box  [[lindex [$port getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer_net
        foreach load [$net getITerms] {
            lappend repair_nets [[[[$load getInst] findITerm Y] getNet] getName]
        }
    }
    puts "clock_tree: [llength [lsort -unique $over]] nets over the slew limit before the repair of test nets"
    set held [lmap net [get_nets *] { expr {[get_full_name $net] in $repair_nets ? [continue] : $net} }]
    set_dont_touch $held
    repair_design -case_ports -max_wire_length $test_control_max_wire
    unset_dont_touch $held

    # scan_en has no timing in the functional constraints. Its window of the
    # scan_enable mode starts at the mean clock arrival, as the chain
    # inputs' does, so its hold is repaired against that start.
    set_input_delay {*}$::core_outside -min 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
}

set_case_analysis 0 $test_controls
join_fences $block $existing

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
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/7_clock_tree.odb
write_def $results/7_clock_tree.def
