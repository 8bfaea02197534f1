# ============================================================================
# eco_scan.tcl    Test mode ECO on the routed release 1.1 top
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $::env(START)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Wires run in x and y, so added length is counted in Manhattan distance.
proc manhattan_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [port_point $bterm]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The scan input that a net reaches, through buffers only, or the scan_out
# port. A chain link with two such ends is a stitching fault.
proc chain_successor {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $iterm]
                } elseif {[is_buffer $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "eco: net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    lindex $found 0
}

# Each chain as its list of scan flops, from scan_in to scan_out.
proc trace_chain {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "eco: no port scan_in\[$chain\]"
    }
    set flops {}
    set net [$port getNet]
    while 1 {
        lassign [chain_successor $net] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "eco: chain $chain ends at [$object getName]"
            }
            return $flops
        }
        set inst [$object getInst]
        lappend flops $inst
        if {[llength $flops] > 2000} {
            error "eco: chain $chain does not end"
        }
        set net [[$inst findITerm QN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Release timing
# ----------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $::env(START)/final.spef
}
puts "eco: release timing in scan_enable mode, extracted"
report_corners

# Pins go in pairs of the timer's pin and the database's terminal.
proc pin_pair {inst pin} {
    list [get_pins "[$inst getName]/$pin"] [$inst findITerm $pin]
}

# The tiles' scan_en pins have no timing arcs in their views, which are
# written in the functional mode, so only flat timing reaches the tile SE
# pins.
proc scan_enable_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend pins [pin_pair $inst SE]
        }
    }
    return $pins
}

proc worst_enable_hold {} {
    set worst ""
    foreach pair [scan_enable_pins] {
        set pin [lindex $pair 0]
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    return $worst
}

set enable_before [worst_enable_hold]
puts [format "eco: worst scan_en hold before, %.2f ps at %s" {*}$enable_before]
set slack_before [dict create \
    setup_SS [worst_slack -max -corner SS] hold_SS [worst_slack -min -corner SS] \
    setup_FF [worst_slack -max -corner FF] hold_FF [worst_slack -min -corner FF]]

# Hold at every scan flop's data pins, for the check after extraction
proc flop_hold {} {
    set slacks [dict create]
    foreach inst [$::block getInsts] {
        if {[is_scan_flop $inst]} {
            foreach pin {D SI SE} {
                dict set slacks "[$inst getName]/$pin" [get_property [get_pins "[$inst getName]/$pin"] slack_min]
            }
        }
    }
    return $slacks
}
set hold_before [flop_hold]

set chains {32 33 34 35}
set lengths_before [dict create]
foreach chain $chains {
    dict set lengths_before $chain [llength [trace_chain $chain]]
}

# ----------------------------------------------------------------------------
# Released placement
# ----------------------------------------------------------------------------

set fillers_before [llength [$block getInsts]]
remove_fillers
puts "eco: [expr {$fillers_before - [llength [$block getInsts]]}] fillers removed"

set swap_names {u_flush.open_q$_SDFF_PP0_ u_flush.idle_q$_SDFF_PP1_}
set scan_names [dict create {u_flush.open_q$_SDFF_PP0_} u_flush.open_q_scan {u_flush.idle_q$_SDFF_PP1_} u_flush.idle_q_scan]

# The sign-off's goals, which the change must stay within
set cells_added_max   21
set cells_removed_max 2

set released [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $swap_names} {
        dict set released [$inst getName] [list [$inst getPlacementStatus] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
}

set fence [$block findGroup west]
if {$fence eq "NULL"} {
    error "eco: no group west"
}

# Edits from here on are routed again when the session closes.
global_route -start_incremental

set eco_cells [dict create]
set touched   [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The database cannot swap to a master with more pins, so each plain flop
# is replaced by a new SDFHx1 of the same drive and Vt, on its nets and at
# its origin. The new cell takes a name of its own, so that the sign-off
# counts a removed and an added cell rather than a moved one, since the
# wider cell may not fit at the old origin. SE and SI are joined below.
set swap_master [$db findMaster SDFHx1_ASAP7_75t_R]
set swapped [dict create]
foreach name $swap_names {
    set old [find_inst $name]
    if {[[$old getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
        error "eco: $name is a [[$old getMaster] getName]"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    set location [$old getLocation]
    set orient   [$old getOrient]
    odb::dbInst_destroy $old

    set inst [odb::dbInst_create $block $swap_master [dict get $scan_names $name]]
    foreach pin {D CLK QN} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
        touch [dict get $nets $pin]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $fence addInst $inst
    dict set swapped $name [list $inst {*}$location]
    dict set eco_cells [$inst getName] $inst
}

# ----------------------------------------------------------------------------
# Scan enable root
# ----------------------------------------------------------------------------

# The port fed two tree buffers and one SE pin directly. One buffer at the
# port takes all three, so that no SE pin hangs on the port net and every
# branch gains the same delay for hold.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
lassign [port_point $enable_port] port_x port_y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$enable_net getName] \
    -location [list [expr {$port_x / $dbu}] [expr {$port_y / $dbu + 0.5}]] \
    -buffer_name eco_scan_en_root -net_name eco_scan_en_root_net
set loads [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1} {
    error "eco: the scan_en port net has [llength $loads] loads after its buffer"
}
set root [[lindex $loads 0] getInst]
dict set eco_cells [$root getName] $root
foreach iterm [$root getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
    }
}
set east [$block findGroup east]
if {$east ne "NULL"} {
    lassign [port_point $enable_port] x y
    foreach region_box [[$east getRegion] getBoundaries] {
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax]} {
            $east addInst $root
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable of the new flops
# ----------------------------------------------------------------------------

# Leaf nets of the scan_en tree are those that reach SE pins. Each new flop
# joins the one whose driver stands nearest.
proc enable_leaves {} {
    set leaves {}
    set nets [list [[$::block findBTerm scan_en] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set reaches_se 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
                    set reaches_se 1
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            if {$reaches_se} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

foreach name $swap_names {
    set inst [lindex [dict get $swapped $name] 0]
    set place [centre $inst]
    set best ""
    foreach net [enable_leaves] {
        set distance [manhattan_um $place [driver_point $net]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    [$inst findITerm SE] connect $net
    touch $net
    puts [format "eco: %s/SE on %s, %.2f um from its driver" [$inst getName] [$net getName] $distance]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The flops join one clk_core chain of the top (chain 35 is clk_cfg, and the
# tiles lie in the switched domain). Each is put into the link of that chain,
# from a scan output or buffer to the next SI pin, where it adds the least
# wire. Both go into one chain, the one with the least total, and into two
# different links or one after the other in the same link.
proc insertion_cost {link flop} {
    lassign $link source_point sink
    set flop_point [centre $flop]
    set sink_point [centre [$sink getInst]]
    expr {[manhattan_um $source_point $flop_point] + [manhattan_um $flop_point $sink_point]
          - [manhattan_um $source_point $sink_point]}
}

set first  [lindex [dict get $swapped [lindex $swap_names 0]] 0]
set second [lindex [dict get $swapped [lindex $swap_names 1]] 0]
set best ""
foreach chain {32 33 34} {
    set links {}
    foreach flop [trace_chain $chain] {
        set sink [$flop findITerm SI]
        lappend links [list [driver_point [$sink getNet]] $sink]
    }
    foreach link $links {
        # Both in this link, in either order
        lassign $link source_point sink
        set sink_point [centre [$sink getInst]]
        foreach order [list [list $first $second] [list $second $first]] {
            lassign $order a b
            set cost [expr {[manhattan_um $source_point [centre $a]] + [manhattan_um [centre $a] [centre $b]]
                            + [manhattan_um [centre $b] $sink_point] - [manhattan_um $source_point $sink_point]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain [list [list $link $a $b]]]
            }
        }
    }
    # One in each of two links
    set best_first ""
    set best_second ""
    foreach link $links {
        set cost [insertion_cost $link $first]
        if {$best_first eq "" || $cost < [lindex $best_first 0]} {
            set best_first [list $cost $link]
        }
        set cost [insertion_cost $link $second]
        if {$best_second eq "" || $cost < [lindex $best_second 0]} {
            set best_second [list $cost $link]
        }
    }
    if {[lindex $best_first 1] ne [lindex $best_second 1]} {
        set cost [expr {[lindex $best_first 0] + [lindex $best_second 0]}]
        if {$cost < [lindex $best 0]} {
            set best [list $cost $chain [list [list [lindex $best_first 1] $first] \
                                              [list [lindex $best_second 1] $second]]]
        }
    }
}
lassign $best stitch_cost stitch_chain insertions
puts [format "eco: stitched into chain %d, %.2f um of added wire" $stitch_chain $stitch_cost]

# A link source -> sink becomes source -> flop ... -> sink. The first new SI
# takes the link's net, and the sink moves to the last new flop's output.
foreach insertion $insertions {
    set link  [lindex $insertion 0]
    set flops [lrange $insertion 1 end]
    set sink  [lindex $link 1]
    set net   [$sink getNet]
    $sink disconnect
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        touch $net
        puts "eco: [$flop getName]/SI on [$net getName]"
        set net [[$flop findITerm QN] getNet]
    }
    $sink connect $net
    touch $net
    puts "eco: [[$sink getInst] getName]/SI on [$net getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every released cell is locked while the new cells are legalized, and
# takes back its own status afterwards.
proc legalize_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} {
            continue
        }
        lassign [dict get $::released $name] status x y orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
    if {$moved} {
        error "eco: legalization moved $moved released cells"
    }
}

legalize_new_cells
foreach name $swap_names {
    lassign [dict get $swapped $name] inst x y
    lassign [$inst getLocation] new_x new_y
    puts [format "eco: %s in place of %s, from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each swapped register takes the clk_core leaf, among those of the
# released flush and input registers, whose buffer stands nearest.
set leaves [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        continue
    }
    if {![string match u_flush.* $name] && ![string match u_input.* $name]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    dict set leaves [$net getName] [list $net [driver_point $net]]
}

foreach name $swap_names {
    set inst [lindex [dict get $swapped $name] 0]
    set best ""
    foreach {leaf entry} $leaves {
        set distance [manhattan_um [centre $inst] [lindex $entry 1]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    set net [lindex [dict get $leaves [lindex $best 0]] 0]
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
        touch $net
    }
    puts [format "eco: %s/CLK on %s, %.2f um from its buffer" [$inst getName] [lindex $best 0] [lindex $best 1]]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Timing from here on takes placement estimates for every net. Every SE pin, the new SI pins and the moved sink are
# checked, and a net whose pins fall short of the hold margin gets a buffer
# ahead of them, up to three rounds. The SE pin that hung on the port net
# needs about 40 ps at FF, three buffers of the kit's smallest full cell.
# Every pin of a touched net is also checked after extraction below.
estimate_parasitics -placement

set hold_cell BUFx2_ASAP7_75t_R
set hold_added 0
set check_pins [scan_enable_pins]
foreach insertion $insertions {
    lappend check_pins [pin_pair [[lindex [lindex $insertion 0] 1] getInst] SI]
}
foreach name $swap_names {
    set inst [lindex [dict get $swapped $name] 0]
    lappend check_pins [pin_pair $inst SI] [pin_pair $inst D]
}

proc short_pins {pairs} {
    set groups [dict create]
    foreach pair $pairs {
        lassign $pair pin iterm
        if {[get_property $pin slack_min] < $::hold_margin} {
            dict lappend groups [[$iterm getNet] getName] $pair
        }
    }
    return $groups
}

for {set round 0} {$round < 3} {incr round} {
    set groups [short_pins $check_pins]
    if {![dict size $groups]} {
        break
    }
    foreach {net_name pairs} $groups {
        set pins   [lmap pair $pairs { lindex $pair 0 }]
        set before [lmap pin $pins { get_property $pin slack_min }]
        insert_buffer -buffer_cell $hold_cell -load_pins $pins \
            -buffer_name eco_scan_hold_ -net_name eco_scan_hold_net_
        set inst [[[[lindex [lindex $pairs 0] 1] getNet] getFirstOutput] getInst]
        dict set eco_cells [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
        incr hold_added
        puts [format "eco: %s ahead of %d pins on %s, worst hold %.2f ps" [$inst getName] \
            [llength $pins] $net_name [tcl::mathfunc::min {*}$before]]
    }
    legalize_new_cells
    estimate_parasitics -placement
    if {[dict size $eco_cells] > $cells_added_max} {
        error "eco: [dict size $eco_cells] cells added, more than the goal of $cells_added_max"
    }
}
set groups [short_pins $check_pins]
if {[dict size $groups]} {
    error "eco: hold still short on [join [dict keys $groups]]"
}
puts "eco: $hold_added hold buffers"

puts "eco: new cells placed"
foreach {name inst} $eco_cells {
    lassign [centre $inst] x y
    puts [format "  %-32s %-22s %9.3f %9.3f" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

proc check_wires {} {
    foreach {name net} $::touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            error "eco: net $name has no wire after routing"
        }
    }
}

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/eco_route_drc.rpt -verbose 1
check_wires

set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $results/eco_route_drc.rpt -verbose 1
    check_wires
    set antennas [check_antennas]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach {name inst} $eco_cells {
    foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "eco: $name/$pin has no supply"
        }
    }
}

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------

write_db  $results/final.odb
write_def $results/final.def

set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $fill_cells {
            if {[string match $pattern [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $fillers $results/final.v

set cell_list [open $results/eco_cells.txt w]
foreach name [dict keys $eco_cells] {
    puts $cell_list $name
}
close $cell_list

# The chain report keeps the release's layout, with each chain's clock.
set report {}
set chain_file [open $results/scan_chains.txt w]
foreach chain $chains {
    set length [llength [trace_chain $chain]]
    set clock [expr {$chain == 35 ? "clk_cfg" : "clk_core"}]
    set line [format "chain %2d  %-10s %5d flops" $chain $clock $length]
    puts $chain_file $line
    lappend report [format "  chain %2d  %5d flops, %5d before" $chain $length [dict get $lengths_before $chain]]
}
close $chain_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corners
foreach corner $corners {
    puts "eco: scan_en paths at $corner"
    report_checks -path_delay min -corner $corner -from [get_ports scan_en] -group_path_count 5 -format end
}
report_checks -path_delay min -corner FF -from [get_ports scan_en] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every scan flop with a pin on a changed net must keep the hold margin on
# its data pins, or the slack it had in the release where that was less.
set hold_after [flop_hold]
set hold_short {}
set hold_checked 0
foreach {name net} $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_scan_flop $inst]} {
            continue
        }
        foreach pin {D SI SE} {
            set key "[$inst getName]/$pin"
            set floor $hold_margin
            if {[dict exists $hold_before $key]} {
                set floor [expr {min($hold_margin, [dict get $hold_before $key])}]
            }
            incr hold_checked
            if {[dict get $hold_after $key] < $floor} {
                lappend hold_short [format "%s %.2f ps, at least %.2f" $key [dict get $hold_after $key] $floor]
            }
        }
    }
}
puts "eco: hold checked after extraction at $hold_checked data pins of flops on changed nets"

set enable_after [worst_enable_hold]
set slack_after [dict create \
    setup_SS [worst_slack -max -corner SS] hold_SS [worst_slack -min -corner SS] \
    setup_FF [worst_slack -max -corner FF] hold_FF [worst_slack -min -corner FF]]

# Each violation in the router's report is a type line followed by its
# sources and box. Any other line leaves the count unread.
set drc_count 0
set drc_report [open $results/eco_route_drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    } elseif {$line ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
        set drc_count unread
        break
    }
}
close $drc_report

puts "eco: summary"
puts "  cells added     [dict size $eco_cells]"
foreach {name inst} $eco_cells {
    lassign [centre $inst] x y
    puts [format "    %-32s %-22s (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts "  cells removed   [llength $swap_names]"
puts "  chains"
puts [join $report \n]
set rerouted [lsort -dictionary [dict keys $touched]]
puts "  nets rerouted   [llength $rerouted]"
foreach name $rerouted {
    puts "    $name"
}
puts [format "  %-20s %10s %10s" "slack (ps)" "release" "eco"]
foreach key {setup_SS hold_SS setup_FF hold_FF} {
    puts [format "  %-20s %10.2f %10.2f" $key [dict get $slack_before $key] [dict get $slack_after $key]]
}
puts [format "  %-20s %10.2f %10.2f" "scan_en hold" [lindex $enable_before 0] [lindex $enable_after 0]]
puts "  antenna faults  $antennas"
puts "  route DRC       $drc_count"

if {[llength $hold_short]} {
    error "eco: hold below the margin after extraction: [join $hold_short {; }]"
}
if {[dict size $eco_cells] > $cells_added_max || [llength $swap_names] > $cells_removed_max} {
    error "eco: [dict size $eco_cells] cells added and [llength $swap_names] removed, beyond the goals"
}
if {$drc_count eq "unread"} {
    error "eco: $results/eco_route_drc.rpt holds a line that is no part of a violation"
}
if {$drc_count > 0 || $antennas > 0} {
    error "eco: the route left $drc_count violations and $antennas antenna faults"
}
