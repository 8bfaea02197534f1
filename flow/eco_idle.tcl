# ============================================================================
# eco_idle.tcl    STATUS.IDLE change on the routed release top
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $::env(START)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries and edits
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

# Netlist readers refuse a cell and a net of one name, so new names are
# checked against both.
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: an instance is named $name"
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    dict set ::eco_nets $name $net
    return $net
}

# Every new cell joins the west fence, so that legalization keeps it there.
# Each net that gains a pin is listed for rerouting.
proc new_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: a net is named $name"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    $::fence addInst $inst
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] $net
    }
    dict set ::eco_cells $name $inst
    return $inst
}

proc driver_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend points [centre [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend points [centre [$bterm getBBox]]
        }
    }
    return $points
}

proc distance_um {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}

# ----------------------------------------------------------------------------
# Release timing
# ----------------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $::env(START)/final.spef
}
puts "eco: release timing, extracted"
report_corners
set slack_before [dict create \
    setup_SS [worst_slack -max -corner SS] hold_SS [worst_slack -min -corner SS] \
    setup_FF [worst_slack -max -corner FF] hold_FF [worst_slack -min -corner FF]]

# ----------------------------------------------------------------------------
# Released placement
# ----------------------------------------------------------------------------

set fillers_before [llength [$block getInsts]]
remove_fillers
puts "eco: [expr {$fillers_before - [llength [$block getInsts]]}] fillers removed"

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getPlacementStatus] \
        {*}[$inst getLocation] [$inst getOrient]]
}

set fence [$block findGroup west]
if {$fence eq "NULL"} {
    error "eco: no group west"
}
set fence_box [lindex [[$fence getRegion] getBoundaries] 0]

# ----------------------------------------------------------------------------
# Sources in the released netlist
# ----------------------------------------------------------------------------

set taken_n     [pin_net {u_input.geom_select_q$_SDFF_PP0_} QN]
set cmd_valid_n [pin_net {u_flush.cmd_valid$_SDFFE_PP0P_} QN]
set clear_end   [pin_net {u_control.clamp_en$_SDFF_PP1_} D]
set cfg_reset   [pin_net u_cfg_reset_sync.u_final_mux Y]
set ready_n     [pin_net {u_control.read_ready_q$_SDFF_PP0_} QN]

set line_n {}
for {set i 0} {$i < 18} {incr i} {
    lappend line_n [pin_net "u_flush.valid_line_q\[$i\]\$_SDFF_PP0_" QN]
}
set address_n {}
for {set i 0} {$i < 8} {incr i} {
    lappend address_n [pin_net "u_control.read_addr_q\[$i\]\$_SDFFE_PP0P_" QN]
}

# The clear reaches clamp_en in the middle of the spine through a chain of
# buffers. The new cells take its first copy, in the fence, to avoid a
# 150 um branch from the far end.
set clear $clear_end
while 1 {
    set driver [[$clear getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set clear [[$driver findITerm A] getNet]
}

# The port's input buffers and hold buffers carry arvalid unchanged, so the
# tap is the first net after them that fans out or feeds logic.
set port [$block findBTerm s_axil_arvalid]
if {$port eq "NULL"} {
    error "eco: no port s_axil_arvalid"
}
set arvalid [$port getNet]
while 1 {
    set loads [lmap iterm [$arvalid getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set arvalid [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set rdata4     [find_inst {u_control.s_axil_rdata[4]$_SDFFE_PP0P_}]
set rdata4_old [pin_net {u_control.s_axil_rdata[4]$_SDFFE_PP0P_} D]

puts "eco: sources"
foreach {label net} [list surfel_taken_n $taken_n cmd_valid_n $cmd_valid_n clear_at_clamp_en $clear_end \
        clear_tap $clear cfg_rst_n $cfg_reset read_ready_n $ready_n arvalid $arvalid rdata4_d_old $rdata4_old] {
    puts [format "  %-18s %s" $label [$net getName]]
}
for {set i 0} {$i < 18} {incr i} {
    puts [format "  %-18s %s" "valid_line_n\[$i\]" [[lindex $line_n $i] getName]]
}
for {set i 0} {$i < 8} {incr i} {
    puts [format "  %-18s %s" "read_addr_n\[$i\]" [[lindex $address_n $i] getName]]
}

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------

# Edits from here on are routed again when the session closes.
global_route -start_incremental

set eco_cells [dict create]
set eco_nets  [dict create]
set touched   [dict create]

set open_n      [new_net eco_idle_open_n]
set open        [new_net eco_idle_open]
set open_hold_n [new_net eco_idle_open_hold_n]
set open_next   [new_net eco_idle_open_next]
set idle_n      [new_net eco_idle_idle_n]
set idle_next   [new_net eco_idle_idle_next]
set quiet       [new_net eco_idle_quiet]
set status_low  [new_net eco_idle_status_low]
set status_high [new_net eco_idle_status_high]
set status_read [new_net eco_idle_status_read]
set rdata4_next [new_net eco_idle_rdata4_next]

# Open screen tile
new_cell {u_flush.open_q$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_R [list D $open_next QN $open_n]
new_cell eco_idle_open_inv  INVx1_ASAP7_75t_R   [list A $open_n Y $open]
new_cell eco_idle_open_nand NAND2x1_ASAP7_75t_R [list A $open B $cmd_valid_n Y $open_hold_n]
new_cell eco_idle_open_aoi  AOI21x1_ASAP7_75t_R [list A1 $taken_n A2 $open_hold_n B $clear Y $open_next]

# Idle flag over the 21 busy terms
set busy_n [list $taken_n $open_n $cmd_valid_n {*}$line_n]
set group_nets {}
for {set g 0} {$g < 4} {incr g} {
    set net [new_net eco_idle_quiet$g]
    lappend group_nets $net
    set connections {}
    foreach pin {A B C D E} source [lrange $busy_n [expr {5 * $g}] [expr {5 * $g + 4}]] {
        lappend connections $pin $source
    }
    new_cell eco_idle_quiet_and$g AND5x1_ASAP7_75t_R [concat $connections Y $net]
}
new_cell eco_idle_quiet_and AND5x1_ASAP7_75t_R \
    [list A [lindex $group_nets 0] B [lindex $group_nets 1] C [lindex $group_nets 2] \
          D [lindex $group_nets 3] E [lindex $busy_n 20] Y $quiet]
new_cell eco_idle_idle_or OR2x2_ASAP7_75t_R [list A $clear B $quiet Y $idle_next]
new_cell {u_flush.idle_q$_SDFF_PP1_} DFFHQNx1_ASAP7_75t_R [list D $idle_next QN $idle_n]

# STATUS read of bit 4
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7
new_cell eco_idle_status_nor  NOR3x1_ASAP7_75t_R [list A $a3 B $ready_n C $idle_n Y $status_low]
new_cell eco_idle_status_high_and AND5x1_ASAP7_75t_R [list A $a7 B $a6 C $a5 D $a4 E $a2 Y $status_high]
new_cell eco_idle_status_read_and AND5x1_ASAP7_75t_R \
    [list A $a1 B $a0 C $arvalid D $cfg_reset E $status_low Y $status_read]
new_cell eco_idle_status_ao   AO21x1_ASAP7_75t_R \
    [list A1 $status_high A2 $status_read B $rdata4_old Y $rdata4_next]
[$rdata4 findITerm D] connect $rdata4_next
dict set touched [$rdata4_next getName] $rdata4_next
puts "eco: [dict size $eco_cells] cells and [dict size $eco_nets] nets added"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A pin on a released net is drawn to that net's driver, and a pin on a new
# net to every other pin of the net. Cells placed together start at the mean
# of their fixed points and settle by repeated averaging.
proc pull_points {inst names} {
    set fixed {}
    set partners {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {![dict exists $::eco_nets [$net getName]]} {
            if {[$iterm isInputSignal]} {
                lappend fixed {*}[driver_points $net]
            }
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst} {
                continue
            }
            if {[dict exists $::eco_cells [$owner getName]] && [$owner getName] in $names} {
                lappend partners [$owner getName]
            } else {
                lappend fixed [centre [$owner getBBox]]
            }
        }
    }
    list $fixed $partners
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc place_targets {names} {
    set pulls [dict create]
    set all_fixed {}
    foreach name $names {
        dict set pulls $name [pull_points [dict get $::eco_cells $name] $names]
        lappend all_fixed {*}[lindex [dict get $pulls $name] 0]
    }
    foreach name $names {
        set fixed [lindex [dict get $pulls $name] 0]
        dict set ::targets $name [mean_point [expr {[llength $fixed] ? $fixed : $all_fixed}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach name $names {
            lassign [dict get $pulls $name] fixed partners
            set points $fixed
            foreach partner $partners {
                lappend points [dict get $::targets $partner]
            }
            dict set ::targets $name [mean_point $points]
        }
    }

    # A target outside the fence is moved to the nearest point inside it,
    # where legalization would put the cell anyway.
    foreach name $names {
        lassign [dict get $::targets $name] x y
        dict set ::targets $name [list \
            [expr {max([$::fence_box xMin], min([$::fence_box xMax], $x))}] \
            [expr {max([$::fence_box yMin], min([$::fence_box yMax], $y))}]]
    }
}

# Targets stay inside the fence, and each cell starts on the row and site
# under its target.
proc place_at_targets {names} {
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    foreach name $names {
        set inst [dict get $::eco_cells $name]
        lassign [dict get $::targets $name] x y
        set width [[$inst getMaster] getWidth]
        set x [expr {max([$::fence_box xMin], min([$::fence_box xMax] - $width, $x - $width / 2.0))}]
        set y [expr {max([$::fence_box yMin], min([$::fence_box yMax] - $row_height, $y - $row_height / 2.0))}]
        $inst setLocation [expr {int(round($x / $site_width)) * $site_width}] \
                          [expr {int(round($y / $row_height)) * $row_height}]
        $inst setPlacementStatus PLACED
    }
}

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
    foreach {name inst} $::eco_cells {
        set box [$inst getBBox]
        if {[$box xMin] < [$::fence_box xMin] || [$box xMax] > [$::fence_box xMax] ||
            [$box yMin] < [$::fence_box yMin] || [$box yMax] > [$::fence_box yMax]} {
            error "eco: $name stands outside the west fence"
        }
    }
}

set targets [dict create]
place_targets [dict keys $eco_cells]
place_at_targets [dict keys $eco_cells]
legalize_new_cells

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each new register takes the clk_core leaf, among those of the released
# flush and input registers, whose buffer stands nearest to it.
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
    set buffer [lindex [driver_points $net] 0]
    if {$buffer eq ""} {
        error "eco: clock net [$net getName] has no driver"
    }
    dict set leaves [$net getName] [list $net $buffer]
}
puts "eco: [dict size $leaves] clk_core leaves clock the flush and input registers"

foreach name {u_flush.open_q$_SDFF_PP0_ u_flush.idle_q$_SDFF_PP1_} {
    set inst [dict get $eco_cells $name]
    set place [centre [$inst getBBox]]
    set best ""
    foreach {leaf entry} $leaves {
        set distance [distance_um $place [lindex $entry 1]]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    set net [lindex [dict get $leaves [lindex $best 0]] 0]
    [$inst findITerm CLK] connect $net
    dict set touched [$net getName] $net
    puts [format "eco: %s/CLK on %s, %.2f um from its buffer" $name [lindex $best 0] [lindex $best 1]]
}

# ----------------------------------------------------------------------------
# Timing on placement estimates
# ----------------------------------------------------------------------------

set endpoint_pins [list [[dict get $eco_cells {u_flush.open_q$_SDFF_PP0_}] findITerm D] \
                        [[dict get $eco_cells {u_flush.idle_q$_SDFF_PP1_}] findITerm D] [$rdata4 findITerm D]]
set endpoints [lmap iterm $endpoint_pins { get_pins "[[$iterm getInst] getName]/D" }]

proc report_new_paths {} {
    foreach corner $::corners {
        foreach pin $::endpoints {
            puts "eco: setup and hold at $corner to [get_full_name $pin]"
            report_checks -path_delay min_max -corner $corner -to $pin -format end
        }
        puts "eco: setup and hold at $corner from the new registers"
        report_checks -path_delay min_max -corner $corner \
            -from [get_cells {u_flush.open_q$_SDFF_PP0_ u_flush.idle_q$_SDFF_PP1_}] -format end
    }
}

estimate_parasitics -placement
report_new_paths
report_checks -path_delay max -corner SS -to $endpoints -format full_clock_expanded
report_checks -path_delay min -corner FF -to $endpoints -format full_clock_expanded

# A new endpoint short of the hold margin gets a buffer ahead of its D pin,
# on the new net, up to three each. Setup has hundreds of ps here, and a
# miss stops the change for review.
set hold_cell BUFx2_ASAP7_75t_R
set hold_added 0
foreach pin $endpoints iterm $endpoint_pins {
    if {[get_property $pin slack_max] < $setup_margin} {
        error "eco: setup at [get_full_name $pin] is [get_property $pin slack_max] ps"
    }
    for {set round 0} {$round < 3 && [get_property $pin slack_min] < $hold_margin} {incr round} {
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
            -buffer_name eco_idle_hold_ -net_name eco_idle_hold_net_
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        $fence addInst $inst
        dict set eco_cells [$inst getName] $inst
        foreach buffer_pin [$inst getITerms] {
            set net [$buffer_pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set eco_nets [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
        place_targets [list [$inst getName]]
        place_at_targets [list [$inst getName]]
        legalize_new_cells
        estimate_parasitics -placement
        incr hold_added
        puts [format "eco: %s before %s, hold now %.2f ps" [$inst getName] [get_full_name $pin] \
            [get_property $pin slack_min]]
    }
    if {[get_property $pin slack_min] < 0} {
        error "eco: hold at [get_full_name $pin] is [get_property $pin slack_min] ps"
    }
}
puts "eco: $hold_added hold buffers"

puts "eco: new cells placed"
puts [format "  %-32s %-22s %9s %9s %9s" cell master x_um y_um off_um]
foreach {name inst} $eco_cells {
    lassign [centre [$inst getBBox]] x y
    puts [format "  %-32s %-22s %9.3f %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [distance_um [list $x $y] [dict get $targets $name]]]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# rdata[4]'s old D net lost its pin to the new AO21, and joins the list
# with every net that gained one.
dict set touched [$rdata4_old getName] $rdata4_old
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
report_new_paths
report_checks -path_delay max -corner SS -to $endpoints -format full_clock_expanded
report_checks -path_delay min -corner FF -to $endpoints -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

set slack_after [dict create \
    setup_SS [worst_slack -max -corner SS] hold_SS [worst_slack -min -corner SS] \
    setup_FF [worst_slack -max -corner FF] hold_FF [worst_slack -min -corner FF]]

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
puts "  cells added     [dict size $eco_cells]"
foreach {name inst} $eco_cells {
    lassign [centre [$inst getBBox]] x y
    puts [format "    %-32s %-22s (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set rerouted [lsort -dictionary [dict keys $touched]]
set released_nets [lmap name $rerouted { expr {[dict exists $eco_nets $name] ? [continue] : $name} }]
puts "  nets rerouted   [llength $rerouted], [llength $released_nets] of them released"
foreach name $rerouted {
    puts "    $name"
}
puts [format "  %-14s %10s %10s" "slack (ps)" release eco]
foreach key {setup_SS hold_SS setup_FF hold_FF} {
    puts [format "  %-14s %10.2f %10.2f" $key [dict get $slack_before $key] [dict get $slack_after $key]]
}
puts "  antenna faults  $antennas"
puts "  route DRC       $drc_count"

if {$drc_count eq "unread"} {
    error "eco: $results/eco_route_drc.rpt holds a line that is no part of a violation"
}
if {$drc_count > 0 || $antennas > 0} {
    error "eco: the route left $drc_count violations and $antennas antenna faults"
}
