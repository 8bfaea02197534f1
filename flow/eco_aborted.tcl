# ============================================================================
# eco_aborted.tcl    STATUS.ABORTED from the spares of the routed top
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

# Synthesized names keep the RTL's bus brackets, which the database holds
# escaped.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $name/$pin"
    }
    return [$iterm getNet]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance_um {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

# A net is named by the pins that it must reach, and every net that gains
# or loses a pin is routed again.
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        error "eco: the name $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# A spare is taken from the named set by kind, and its inputs must still be
# on the set's tie net.
proc take_spare {set kind} {
    for {set index 0} {1} {incr index} {
        set inst [$::block findInst spare_${set}_${kind}_$index]
        if {$inst eq "NULL"} {
            error "eco: set $set has no $kind left"
        }
        if {![dict exists $::used [$inst getName]]} {
            break
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${set}_low"} {
                error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not on its set's tie net"
            }
        }
    }
    $inst setDoNotTouch 0
    dict set ::used [$inst getName] $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The scan input that a net reaches through buffers, or the scan_out port.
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
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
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

proc chain_length {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        lassign [chain_successor $net] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "eco: chain $chain ends at [$object getName]"
            }
            return $length
        }
        incr length
        if {$length > 2000} {
            error "eco: chain $chain does not end"
        }
        set net [[[$object getInst] findITerm QN] getNet]
    }
}

set chains {32 33 34 35}
set lengths_before [dict create]
foreach chain $chains {
    dict set lengths_before $chain [chain_length $chain]
}

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $::env(START)/final.spef
}
puts "eco: release timing, extracted"
report_corners

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
        {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Sources in the released netlist
# ----------------------------------------------------------------------------

# The clamp enable's next value reaches clamp_en in the middle of the spine
# through a chain of buffers. The change takes its first copy, in the west
# block, to avoid a 150 um branch from the far end.
set clamp_next [pin_net {u_control.clamp_en$_SDFF_PP1_} D]
while 1 {
    set driver [[$clamp_next getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set clamp_next [[$driver findITerm A] getNet]
}

set idle_n        [pin_net {u_flush.idle_q$_SDFF_PP1_} QN]
set phase_n       [pin_net {u_control.cfg_phase_q$_SDFF_PP0_} QN]
set phase_seen_n  [pin_net {u_control.cfg_phase_seen_q$_DFF_P_} QN]
set core_reset    [pin_net u_core_reset_sync.u_final_mux Y]
set data5_n       [pin_net {u_control.write_data_q[5]$_SDFFE_PP0P_} QN]

# The RAIL_LOST clear request is an AND tree over write_data_q[2] and the
# transfer, address, strobe and reset terms. The ABORTED request is the same
# tree with data[5] in place of data[2]: the path from the register's D pin
# to data[2] is followed, and the other inputs of each AND gate on it are
# taken. A term that an inverter makes from a register's QN is taken as
# that QN, for a NOR3 of the negated terms, and the others go to an AND4.
set data2_n [pin_net {u_control.write_data_q[2]$_SDFFE_PP0P_} QN]

proc and_path {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] && [[[$inst findITerm A] getNet] getName] eq [$::data2_n getName]} {
        return [list {}]
    }
    if {![regexp {^(AND[2-5]|BUF)} $master]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set below [and_path [$iterm getNet]]
        if {$below eq ""} {
            continue
        }
        set siblings {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && $other ne $iterm} {
                lappend siblings [$other getNet]
            }
        }
        return [list [concat $siblings [lindex $below 0]]]
    }
    return ""
}

set request_path [and_path [pin_net {u_control.rail_clear_q$_SDFF_PP0_} D]]
if {$request_path eq ""} {
    error "eco: the RAIL_LOST clear request is no AND tree over write_data_q\[2\]"
}
set negated_terms [list $data5_n]
set plain_terms   {}
foreach term [lindex $request_path 0] {
    set driver [$term getFirstOutput]
    set inst   [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$inst ne "" && [string match INV* [[$inst getMaster] getName]]} {
        set source [[[$inst findITerm A] getNet] getFirstOutput]
        if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
            lappend negated_terms [[$inst findITerm A] getNet]
            continue
        }
    }
    lappend plain_terms $term
}
if {[llength $negated_terms] != 3 || [llength $plain_terms] != 3} {
    error "eco: the request has [llength $negated_terms] negated and [llength $plain_terms] plain terms, not 3 and 3"
}

# The STATUS read select is the AND gate that takes ~read_addr[2] with
# read_addr[3] and the transfer and reset terms. Read bit 5's released term
# is the first gate behind the hold buffers.
set rdata5       [find_inst {u_control.s_axil_rdata[5]$_SDFFE_PP0P_}]
set rdata5_d     [pin_net {u_control.s_axil_rdata[5]$_SDFFE_PP0P_} D]
set read_bit5    $rdata5_d
while 1 {
    set driver [[$read_bit5 getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set read_bit5 [[$driver findITerm A] getNet]
}
set address2_read_n [pin_net {u_control.read_addr_q[2]$_SDFFE_PP0P_} QN]
set status_select ""
foreach iterm [$address2_read_n getITerms] {
    set inst [$iterm getInst]
    if {[string match AND* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set status_select [[$inst findITerm Y] getNet]
    }
}
if {$status_select eq ""} {
    error "eco: no STATUS read select on ~read_addr\[2\]"
}

puts "eco: sources"
foreach {label net} [list clamp_next $clamp_next idle_n $idle_n cfg_phase_n $phase_n \
        cfg_phase_seen_n $phase_seen_n core_reset $core_reset write_data5_n $data5_n \
        request_negated_1 [lindex $negated_terms 1] request_negated_2 [lindex $negated_terms 2] \
        request_plain_0 [lindex $plain_terms 0] request_plain_1 [lindex $plain_terms 1] \
        request_plain_2 [lindex $plain_terms 2] status_select $status_select \
        read_bit5 $read_bit5 rdata5_d $rdata5_d] {
    puts [format "  %-20s %s" $label [$net getName]]
}

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------

# The write decode, the clk_cfg register, the clear and the read term sit
# beside the register slave at the south end of the west block, and take the
# control set. The flag's set and hold terms read IDLE, the clamp enable's
# next value and the core reset at its north end, and take the west_north
# set. Two nets, the clear and the flag, join the two.
#
# The global router keeps new and changed nets on M2 to M4, so that the
# change opens V1 to V3 and M2 to M4 alone. The detailed router keeps the
# release's top layer, since below it every net with wire above would be
# routed anew.
set eco_top_layer M4
set_routing_layers -signal $route_bottom_layer-$eco_top_layer

# Edits from here on are routed again when the session closes.
global_route -start_incremental

set touched [dict create]
set used    [dict create]

# The sets' tie nets are do-not-touch in the base, and lose the pins taken.
foreach set {control west_north} {
    [$block findNet spare_${set}_low] setDoNotTouch 0
}
set set control

# abort_clear_q (clk_cfg): the write request of bit 5
set clear_flop    [take_spare $set clk_cfg_flop]
set decode_nor    [take_spare $set nor3x1]
set request_and   [take_spare $set and4x1]
set data_term     [new_net eco_aborted_data_term]
set request       [new_net eco_aborted_request]
set clear_q_n     [new_net eco_aborted_clear_q_n]
wire $decode_nor A [lindex $negated_terms 0]
wire $decode_nor B [lindex $negated_terms 1]
wire $decode_nor C [lindex $negated_terms 2]
wire $decode_nor Y $data_term
wire $request_and A [lindex $plain_terms 0]
wire $request_and B [lindex $plain_terms 1]
wire $request_and C [lindex $plain_terms 2]
wire $request_and D $data_term
wire $request_and Y $request
wire $clear_flop D  $request
wire $clear_flop QN $clear_q_n

# The clear is taken in the first clk_core cycle after the clk_cfg edge:
# cfg_edge_next = (cfg_phase_seen_q == cfg_phase_q).
set edge_xnor     [take_spare $set xnor2x1]
set clear_nor     [take_spare $set nor2x1]
set edge_next     [new_net eco_aborted_cfg_edge_next]
set clear         [new_net eco_aborted_clear]
wire $edge_xnor A $phase_seen_n
wire $edge_xnor B $phase_n
wire $edge_xnor Y $edge_next
wire $clear_nor A $clear_q_n
wire $clear_nor B $edge_next
wire $clear_nor Y $clear

# aborted (clk_core) holds the flag, as the synthesized register does, and
# its QN is ~aborted:
# next = core reset released & (clamp_next & idle_n | aborted & ~clear)
set set           west_north
set flag_flop     [take_spare $set clk_core_flop]
set set_nand      [take_spare $set nand2x1]
set set_inv       [take_spare $set invx1]
set hold_nor      [take_spare $set nor2x1]
set next_oai      [take_spare $set oai21x1]
set next_inv      [take_spare $set invx1]
set aborted_n     [new_net eco_aborted_n]
set set_n         [new_net eco_aborted_set_n]
set set_term      [new_net eco_aborted_set]
set hold_term     [new_net eco_aborted_hold]
set next_n        [new_net eco_aborted_next_n]
set next          [new_net eco_aborted_next]
wire $set_nand A $clamp_next
wire $set_nand B $idle_n
wire $set_nand Y $set_n
wire $set_inv A $set_n
wire $set_inv Y $set_term
wire $flag_flop QN $aborted_n
wire $hold_nor A $aborted_n
wire $hold_nor B $clear
wire $hold_nor Y $hold_term
wire $next_oai A1 $set_term
wire $next_oai A2 $hold_term
wire $next_oai B $core_reset
wire $next_oai Y $next_n
wire $next_inv A $next_n
wire $next_inv Y $next
wire $flag_flop D $next

# Read bit 5 = released term | STATUS select & aborted, ahead of the hold
# buffers that the release put before the register.
set set           control
set flag_inv      [take_spare $set invx1]
set read_ao       [take_spare $set ao21x1]
set aborted       [new_net eco_aborted]
set read_bit5_new [new_net eco_aborted_read_bit5]
set bit5_loads    [lmap iterm [$read_bit5 getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $bit5_loads] != 1} {
    error "eco: read bit 5 has [llength $bit5_loads] loads"
}
set bit5_load_inst [[lindex $bit5_loads 0] getInst]
set bit5_load_pin  [[[lindex $bit5_loads 0] getMTerm] getName]
wire $flag_inv A $aborted_n
wire $flag_inv Y $aborted
wire $read_ao A1 $status_select
wire $read_ao A2 $aborted
wire $read_ao B  $read_bit5
wire $read_ao Y  $read_bit5_new
wire $bit5_load_inst $bit5_load_pin $read_bit5_new

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each used flip-flop takes the chain link of its own clock whose opening
# adds the least wire: the link's driver feeds the spare's SI and the
# spare's QN the link's load, and SE joins that load's scan enable net.
proc clock_root {inst} {
    set name [[[$inst findITerm CLK] getNet] getName]
    regsub {^clknet_leaf_[0-9]+_} $name {} name
    return $name
}

proc join_chain {spare} {
    set root [clock_root $spare]
    set here [centre [$spare getBBox]]
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set scan_in [$inst findITerm SI]
        set net [$scan_in getNet]
        if {$net eq "NULL" || [clock_root $inst] ne $root} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[distance_um $here [centre [$inst getBBox]]] > 30 || [string match *_sync.* [$inst getName]]} {
            continue
        }
        set link_start [centre [[$driver getInst] getBBox]]
        set link_end   [centre [$inst getBBox]]
        set cost [expr {[distance_um $link_start $here] + [distance_um $here $link_end] \
                        - [distance_um $link_start $link_end]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst $net]
        }
    }
    if {$best eq ""} {
        error "eco: no chain link of [$spare getName]'s clock within 30 um"
    }
    lassign $best cost load link
    set enable [[$load findITerm SE] getNet]
    wire $spare SI $link
    wire $load SI [[$spare findITerm QN] getNet]
    wire $spare SE $enable
    puts [format "eco: %s joins the chain ahead of %s, %.2f um of added link, SE on %s" \
        [$spare getName] [$load getName] $cost [$enable getName]]
}

join_chain $clear_flop
join_chain $flag_flop

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

set endpoints [list [get_pins [$clear_flop getName]/D] [get_pins [$flag_flop getName]/D] \
                    [get_pins [$rdata5 getName]/D]]

estimate_parasitics -placement
foreach corner $corners {
    foreach pin $endpoints {
        puts "eco: setup and hold at $corner to [get_full_name $pin]"
        report_checks -path_delay min_max -corner $corner -to $pin -format end
    }
}
report_checks -path_delay max -corner SS -to $endpoints -format full_clock_expanded
report_checks -path_delay min -corner FF -to $endpoints -format full_clock_expanded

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

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $results/eco_route_drc.rpt -verbose 1

foreach {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco: net $name has no wire after routing"
    }
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# No cell may be added, removed, moved, flipped or swapped.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        puts "eco: $name was added"
        incr changed
        continue
    }
    set now [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $released $name]} {
        puts "eco: $name changed from [dict get $released $name] to $now"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    puts "eco: [expr {[dict size $released] - [llength [$block getInsts]]}] cells were removed"
    incr changed
}
if {$changed > 0} {
    error "eco: $changed cells of the base layers changed"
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

# The chain report keeps the release's layout, with each chain's clock.
set chain_file [open $results/scan_chains.txt w]
set chain_lines {}
foreach chain $chains {
    set length [chain_length $chain]
    set clock [expr {$chain == 35 ? "clk_cfg" : "clk_core"}]
    puts $chain_file [format "chain %2d  %-10s %5d flops" $chain $clock $length]
    lappend chain_lines [format "    chain %2d  %5d flops, %5d before" $chain $length [dict get $lengths_before $chain]]
}
close $chain_file

set cell_list [open $results/eco_spares.txt w]
foreach name [dict keys $used] {
    puts $cell_list "$name [[[dict get $used $name] getMaster] getName]"
}
close $cell_list

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}

report_corners
foreach corner $corners {
    foreach pin $endpoints {
        puts "eco: extracted setup and hold at $corner to [get_full_name $pin]"
        report_checks -path_delay min_max -corner $corner -to $pin -format end
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each violation in the router's report is a type line followed by its
# sources and box. Any other line leaves the count unread.
set drc_count 0
set report [open $results/eco_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    } elseif {$line ne "" && ![regexp {^\s+(srcs:|bbox =)} $line]} {
        set drc_count unread
        break
    }
}
close $report

puts "eco: summary"
puts "  spares used     [dict size $used]"
foreach {name inst} $used {
    lassign [centre [$inst getBBox]] x y
    puts [format "    %-36s %-22s (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts "  cells added     0"
puts [join $chain_lines \n]
puts "  nets rerouted   [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] {
    puts "    $name"
}
puts "  route DRC       $drc_count"
if {$drc_count ne "0"} {
    error "eco: the router's report holds $drc_count violations"
}
