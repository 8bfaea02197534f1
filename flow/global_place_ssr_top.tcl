# ============================================================================
# global_place_ssr_top.tcl    Top regions, spine cells and global placement
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/regions_ssr_top.tcl
read_db $results/3_scan_swap.odb
source $::env(FLOW_DIR)/timing.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Region members
# ----------------------------------------------------------------------------

set member_file [open $results/1_floorplan.groups]
set restored 0
while {[gets $member_file line] >= 0} {
    regexp {^(\S+) (.*)$} $line -> region name
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
        [$block findGroup $region] addInst $inst
        incr restored
    }
}
close $member_file
puts "global_place: $restored swapped flops returned to their regions"

# ----------------------------------------------------------------------------
# Spine geometry
# ----------------------------------------------------------------------------

set spine_y0 0.0
set spine_y1 [microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {([0-9]+)$} [$inst getName] -> row
    set box [$inst getBBox]
    set column [expr {$row / 2}]
    set column_x0($column) [microns [$box xMin]]
    set column_x1($column) [microns [$box xMax]]
    set tile_row([$inst getName]) $row
    if {[$inst getOrient] eq "R0"} {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    }
}
set columns [array size column_x0]

# Channel cells stay between the west and east fences.
set spine_x0 [microns [[lindex [[$block findRegion west] getBoundaries] 0] xMax]]
set spine_x1 [microns [[lindex [[$block findRegion east] getBoundaries] 0] xMin]]

# Rows that the tile halos cut short are left to the placer.
set site_width 0.0
set row_ys {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    if {$y < $spine_y0 - 0.001 || $y > $spine_y1 - 0.01
        || [microns [$box xMin]] > $spine_x0 || [microns [$box xMax]] < $spine_x1} {
        continue
    }
    set site_width [microns [[$row getSite] getWidth]]
    set row_origin_x [microns [$box xMin]]
    set row_orient($y) [$row getOrient]
    lappend row_ys $y
}
set row_ys [lsort -real -unique $row_ys]
set spine_rows [llength $row_ys]

proc site_of {x} {
    global row_origin_x site_width
    expr {int(round(($x - $row_origin_x) / $site_width))}
}
set first_site [expr {[site_of $spine_x0] + 1}]
set last_site  [expr {[site_of $spine_x1] - 1}]

# Taps and endcaps already hold their sites.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set index [lsearch -real $row_ys [microns [$box yMin]]]
    if {$index < 0} {
        continue
    }
    for {set site [site_of [microns [$box xMin]]]} {$site < [site_of [microns [$box xMax]]]} {incr site} {
        set taken($index,$site) 1
    }
}

# Puts a cell on the free sites of spine row index nearest to x, and fixes it.
proc place_near {inst index x} {
    global row_ys row_orient row_origin_x site_width taken first_site last_site
    set width  [expr {int(round([microns [[$inst getMaster] getWidth]] / $site_width))}]
    set target [expr {[site_of $x] - $width / 2}]
    for {set step 0} {$step < 4000} {incr step} {
        set start [expr {$step % 2 ? $target + ($step + 1) / 2 : $target - $step / 2}]
        if {$start < $first_site || $start + $width > $last_site} {
            continue
        }
        set free 1
        for {set site $start} {$site < $start + $width} {incr site} {
            if {[info exists taken($index,$site)]} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        for {set site $start} {$site < $start + $width} {incr site} {
            set taken($index,$site) 1
        }
        set y [lindex $row_ys $index]
        $inst setOrient $row_orient($y)
        $inst setLocation [ord::microns_to_dbu [expr {$row_origin_x + $start * $site_width}]] \
                          [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        return
    }
    error "global_place: no room for [$inst getName] in spine row $index near x $x"
}

# Rows from the middle of the spine outwards, for register blocks.
set middle_rows {}
for {set step 0} {$step < $spine_rows} {incr step} {
    lappend middle_rows [expr {$spine_rows / 2 + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
}

# Stacks a register block of spine_block_width flops a row, centred on x.
proc place_block {insts x} {
    global middle_rows spine_block_width
    if {![llength $insts]} {
        return
    }
    set named [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]]
    set insts [lmap entry $named {lindex $entry 1}]
    set flop_width [microns [[[lindex $insts 0] getMaster] getWidth]]
    set index 0
    foreach inst $insts {
        set slot [expr {$index % $spine_block_width}]
        set row  [lindex $middle_rows [expr {$index / $spine_block_width}]]
        place_near $inst $row [expr {$x + ($slot - ($spine_block_width - 1) / 2.0) * $flop_width}]
        incr index
    }
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# Each clamp stands at the tile pin that it gates, in the rows next to that
# tile's edge.
set clamps {}
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $spine_clamps]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set tile [$other getInst]
            if {[[$tile getMaster] isBlock]} {
                dict lappend clamps $tile_row([$tile getName]) [list [pin_x $other] $inst]
            }
        }
    }
}
dict for {row entries} $clamps {
    set index 0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry x inst
        set offset [expr {$index % $spine_clamp_rows}]
        place_near $inst [expr {$row % 2 ? $spine_rows - 1 - $offset : $offset}] $x
        set clamp_x([$inst getName]) $x
        incr index
    }
}

# ----------------------------------------------------------------------------
# Return merge
# ----------------------------------------------------------------------------

# Each column's OR stands in the middle rows under the pins of its bit.
set first_merge_row [expr {($spine_rows - $spine_merge_rows) / 2}]
set merges {}
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $spine_merges]} {
        continue
    }
    set x {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [[$other getInst] getName]
            if {[$other isOutputSignal] && [info exists clamp_x($driver)]} {
                lappend x $clamp_x($driver)
            }
        }
    }
    if {[llength $x] == 0} {
        error "global_place: [$inst getName] has no clamp at its inputs"
    }
    regexp {g_column\[([0-9]+)\]} [$inst getName] -> column
    dict lappend merges $column [list [tcl::mathfunc::min {*}$x] $inst]
}
dict for {column entries} $merges {
    set index 0
    foreach entry [lsort -real -index 0 $entries] {
        lassign $entry x inst
        place_near $inst [expr {$first_merge_row + $index % $spine_merge_rows}] $x
        incr index
    }
}

# ----------------------------------------------------------------------------
# Broadcast copies
# ----------------------------------------------------------------------------

# A copy's half is that of the tiles it reaches, through at most three
# buffers or inverters. The west copy also loads the east copy, which the
# search does not follow through. Each copy stands over the pins that it
# drives in the west column of its half, so the west copy is next to the
# trunk and the east copy at the head of its own half.
proc pins_reached {inst depth} {
    global tile_row
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {[info exists tile_row([$load getName])]} {
                lappend found [list $tile_row([$load getName]) [pin_x $other]]
            } elseif {$depth > 0 && [$other isInputSignal] && ![[$load getMaster] isSequential]} {
                lappend found {*}[pins_reached $load [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set copies {}
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $spine_copies] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set pins [pins_reached $inst 3]
    set halves [lsort -unique [lmap pin $pins {expr {[lindex $pin 0] / 4}}]]
    if {[llength $halves] != 1} {
        error "global_place: [$inst getName] reaches tile halves {$halves}"
    }
    dict lappend copies [lindex $halves 0] $inst
    set west_x [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    dict lappend copy_pins [lindex $halves 0] $west_x
}
dict for {half insts} $copies {
    set xs [dict get $copy_pins $half]
    place_block $insts [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    puts "global_place: broadcast copy $half, [llength $insts] flops"
}

# ----------------------------------------------------------------------------
# Return registers
# ----------------------------------------------------------------------------

# The west half's register stands in the channel between the halves, where
# it takes the west half's last OR and feeds the east half's first. The east
# register stands at the east end of the spine, so that a single bus enters
# the east block.
set returns [dict create west {} merged {}]
foreach inst [$block getInsts] {
    foreach {key patterns} [list west $spine_west_return merged $spine_east_register] {
        if {[matches [$inst getName] $patterns] && [[$inst getMaster] isSequential]} {
            dict lappend returns $key $inst
        }
    }
}
set east_column [expr {$columns / 2}]
place_block [dict get $returns west] [expr {($column_x1([expr {$east_column - 1}]) + $column_x0($east_column)) / 2}]
set block_width [expr {$spine_block_width * [microns [[[lindex [dict get $returns merged] 0] getMaster] getWidth]]}]
place_block [dict get $returns merged] [expr {$spine_x1 - $block_width / 2 - 0.5}]
dict for {key insts} $returns {
    puts "global_place: return register $key, [llength $insts] flops"
}

# ----------------------------------------------------------------------------
# Clamp enable
# ----------------------------------------------------------------------------

# The enable register, the gates between it and the clamps and the tile
# reset register stand at the middle of the spine, so that their trees
# grow from there.
proc enable_cone {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock]} {
            continue
        }
        lappend found $driver
        if {$depth > 0 && ![[$driver getMaster] isSequential]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[enable_cone [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Synthesis splits the enable into copies, each from an inverter on one
# gate. The first copy roots the tree below, and the other inverters are
# removed once their clamps have moved to it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set enable_nets {}
dict for {row entries} $clamps {
    foreach entry $entries {
        foreach iterm [[lindex $entry 1] getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 32} {
                lappend enable_nets $net
            }
        }
    }
}
set enable_nets [lsort -unique $enable_nets]
set enable_net  [lindex $enable_nets 0]
# Copies are equal when they reach the same gate on the same inputs through
# buffers and inverters of the same parity.
proc enable_source {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        set kind   [regsub {x[0-9].*$} [[$driver getMaster] getName] {}]
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        if {$kind eq "INV" || $kind eq "BUF"} {
            set parity [expr {$kind eq "INV" ? !$parity : $parity}]
            set net [lindex $inputs 0]
        } else {
            return [list $parity $kind [lsort [lmap input $inputs {$input getName}]]]
        }
    }
}
set sources [lsort -unique [lmap net $enable_nets {enable_source $net}]]
if {[llength $sources] != 1} {
    error "global_place: the clamp enable copies differ: $sources"
}

set cone [lsort -unique [enable_cone $enable_net 3]]
if {![llength [lmap inst $cone {expr {[matches [$inst getName] $spine_centre] ? $inst : [continue]}}]]} {
    error "global_place: the clamp enable net [$enable_net getName] is not driven from $spine_centre"
}

# Slew repair alone builds the enable's tree as one long chain. Each tile's
# clamps get a buffer of their own instead, and each half a buffer that
# drives its four tiles' buffers, before repair sizes them. A half's buffer
# stands at the column nearest the root in the middle of the spine, so that
# the enable reaches that column first. That column's return runs through
# two OR stages and a long wire to its register, the far column's through
# one.
set enable_buffer [$db findMaster $spine_enable_buffer]
proc add_buffer {name driver_net x row} {
    global block enable_buffer
    set buffer [odb::dbInst_create $block $enable_buffer ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $driver_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    place_near $buffer $row $x
    return $net
}

dict for {row entries} $clamps {
    set xs [lmap entry $entries {lindex $entry 0}]
    set tile_x($row) [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}
foreach half {0 1} {
    set rows [lmap row [dict keys $clamps] {expr {$row / 4 == $half ? $row : [continue]}}]
    set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
    set near_x   [lindex [lsort -real -index 0 [lmap row $rows {
        list [expr {abs($tile_x($row) - $centre_x)}] $tile_x($row)
    }]] 0 1]
    set half_net [add_buffer clamp_enable_half$half $enable_net $near_x [lindex $middle_rows 0]]
    foreach row $rows {
        set edge_row [expr {$row % 2 ? $spine_rows - 1 - $spine_clamp_rows : $spine_clamp_rows}]
        set tile_net [add_buffer clamp_enable_tile$row $half_net $tile_x($row) $edge_row]
        foreach entry [dict get $clamps $row] {
            foreach iterm [[lindex $entry 1] getITerms] {
                if {[lsearch -exact $enable_nets [$iterm getNet]] >= 0} {
                    $iterm disconnect
                    $iterm connect $tile_net
                }
            }
        }
    }
}
foreach net [lrange $enable_nets 1 end] {
    odb::dbInst_destroy [driver_of $net]
    odb::dbNet_destroy $net
}
puts "global_place: clamp enable, [llength $enable_nets] copies merged into one tree"

foreach inst [$block getInsts] {
    if {[matches [$inst getName] $spine_centre] && [[$inst getMaster] isSequential]} {
        lappend cone $inst
    }
}
set index 0
foreach inst [lsort -unique $cone] {
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    place_near $inst [lindex $middle_rows [expr {$index % 3}]] [expr {($spine_x0 + $spine_x1) / 2}]
    incr index
}
puts "global_place: clamp enable and tile reset, $index cells at the middle of the spine"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set existing [instance_names $block]

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew repair alone strings the spine's long nets with the weakest buffer,
# at about 2 ps/um. Timing repair here sizes those chains while the
# placement is still free, and legalization follows at detailed placement.
# The functional constraints hold the test controls constant, so the case is
# lifted while repair_design builds their trees.
estimate_parasitics -placement
buffer_ports
set test_controls [get_ports $test_control_ports]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -repair_tns 100

join_fences $block $existing
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_global_place.odb
