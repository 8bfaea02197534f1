# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/4_global_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock port of each scan flop
# ----------------------------------------------------------------------------

# Walks back from a clock pin through buffers, gates, muxes and the clock
# input of clock gates, and stops at registers, so that only the clock
# ports named in the settings remain.
proc clock_ports_of {net depth} {
    global clock_port_memo scan_clock_ports
    if {[info exists clock_port_memo($net)]} {
        return $clock_port_memo($net)
    }
    set found {}
    foreach port [$net getBTerms] {
        if {[lsearch -exact $scan_clock_ports [$port getName]] >= 0} {
            lappend found [$port getName]
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set gate   [string match ICG* [[$driver getMaster] getName]]
            if {[[$driver getMaster] isSequential] && !$gate} {
                continue
            }
            foreach input [$driver getITerms] {
                if {$gate && [[$input getMTerm] getName] ne "CLK"} {
                    continue
                }
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[clock_ports_of [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    set clock_port_memo($net) [lsort -unique $found]
    return $clock_port_memo($net)
}

foreach port $scan_clock_ports {
    set flops($port) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set ports [clock_ports_of [[$inst findITerm CLK] getNet] 12]
    if {[llength $ports] == 0} {
        error "scan_stitch: [$inst getName] reaches none of the clock ports $scan_clock_ports"
    }
    lappend flops([lindex $ports 0]) $inst
}

# ----------------------------------------------------------------------------
# Chains per clock port
# ----------------------------------------------------------------------------

# Chains are shared out in proportion to each port's flops, with at least
# one for every port that has any.
set total 0
foreach port $scan_clock_ports {
    incr total [llength $flops($port)]
}
set left $scan_chains
set ports_left [llength $scan_clock_ports]
foreach port $scan_clock_ports {
    incr ports_left -1
    if {$ports_left == 0} {
        set chains($port) $left
    } else {
        set share [expr {max(1, round(double($scan_chains) * [llength $flops($port)] / $total))}]
        set chains($port) [expr {min($share, $left - $ports_left)}]
    }
    incr left -$chains($port)
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each port's flops are cut into vertical slabs of equal count, one per
# chain, and each slab is walked in rows of band_height, starting with the
# row nearest the chain's input pin and turning at every row.
set band_height 5.4

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc walk_order {insts start_y} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {int(abs($y - $start_y) / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lmap entry $sorted {lindex $entry 2}
}

proc never_last {inst} {
    global scan_never_last
    foreach pattern $scan_never_last {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set chain $scan_first_chain
set report {}
foreach port $scan_clock_ports {
    if {$chains($port) == 0} {
        continue
    }
    set by_x [lmap inst $flops($port) {list [lindex [centre $inst] 0] $inst}]
    set by_x [lmap entry [lsort -real -index 0 $by_x] {lindex $entry 1}]
    set count [llength $by_x]
    for {set slab 0} {$slab < $chains($port)} {incr slab} {
        set first [expr {$slab * $count / $chains($port)}]
        set last  [expr {($slab + 1) * $count / $chains($port) - 1}]
        set members [walk_order [lrange $by_x $first $last] [port_y "scan_in\[$chain\]"]]

        # A chain must never end on a synchronizer's first stage, so such a
        # flop that falls last trades places with the one before it.
        set index [expr {[llength $members] - 1}]
        while {$index > 0 && [never_last [lindex $members end]]} {
            incr index -1
            set moved [lindex $members $index]
            lset members $index [lindex $members end]
            lset members end $moved
        }
        if {[never_last [lindex $members end]]} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }

        set chain_members($chain) $members
        lappend report [format "chain %2d  %-10s %5d flops" $chain $port [llength $members]]
        incr chain
    }
}
if {$chain - $scan_first_chain != $scan_chains} {
    error "scan_stitch: [expr {$chain - $scan_first_chain}] chains built, $scan_chains set"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL ties every scan output low. Its driver and any cell that is left
# driving nothing are removed before the chain takes the port.
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input_net $inputs {
            set loads 0
            foreach load [$input_net getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
                remove_dead_drivers $input_net
            }
        }
    }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain [lsort -integer [array names chain_members]] {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: chain $chain has no scan_in or scan_out port"
    }
    set net [$in_port getNet]
    foreach inst $chain_members($chain) {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }

    # The last flop drives the port through a buffer beside it, so that the
    # port net stays apart from its functional load.
    set out_net [$out_port getNet]
    remove_dead_drivers $out_net
    set last [lindex $chain_members($chain) end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
}
global_connect

set report_file [open $results/scan_chains.txt w]
puts $report_file [join $report \n]
close $report_file
puts [join $report \n]

write_db $results/5_scan_stitch.odb
