# ============================================================================
# spares.tcl    Spare cells after the chains are stitched
# ============================================================================

# The stitched database comes first, as without spares. The spares are then
# added to it and it is written again under the same name.
source scripts/scan_stitch.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

proc read_csv {path} {
    set rows {}
    set file [open $path]
    set header {}
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $file
    return $rows
}

set set_cells [read_csv $::env(FLOW_DIR)/spare_cells.csv]
set sets      [read_csv $::env(FLOW_DIR)/spares_$level.csv]

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A spare flip-flop joins the free-running net of its clock, the one with
# most register clock pins that no clock gate drives, so that an ECO that
# uses it leaves the tree as built.
foreach port $scan_clock_ports {
    set best($port) ""
    set most($port) 0
}
set seen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    set ports [clock_ports_of $net 12]
    if {$gated || [llength $ports] != 1} {
        continue
    }
    set sinks [llength [$net getITerms]]
    if {$sinks > $most($ports)} {
        set most($ports) $sinks
        set best($ports) $net
    }
}
foreach port $scan_clock_ports {
    if {$best($port) eq ""} {
        error "spares: no free-running net of $port"
    }
    puts "spares: $port flops join [$best($port) getName] ($most($port) pins)"
}

# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------

proc new_spare {name master_name x y group} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: instance $name exists"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {int($x * $::dbu) - $width / 2}] [expr {int($y * $::dbu) - $height / 2}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return $inst
}

set report {}
set total 0
foreach plan $sets {
    set name   [dict get $plan set]
    set x      [dict get $plan x]
    set y      [dict get $plan y]
    set group  [$block findGroup [dict get $plan region]]
    set prefix spare_$name

    # Tie cells
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set tie_low [new_spare ${prefix}_tielo TIELOx1_ASAP7_75t_R $x $y $group]
    [$tie_low findITerm L] connect $low_net
    set tie_high [new_spare ${prefix}_tiehi TIEHIx1_ASAP7_75t_R $x $y $group]
    set cells [list $tie_low $tie_high]

    # Gates, every input low
    foreach row $set_cells {
        set master_name [dict get $row cell]
        if {[string match TIE* $master_name]} {
            continue
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        for {set index 0} {$index < [dict get $row count]} {incr index} {
            set inst [new_spare ${prefix}_${kind}_$index $master_name $x $y $group]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }

    # Scan flip-flops on the clock tree, off the chains
    foreach entry [dict get $plan flops] {
        lassign [split $entry :] port count
        if {![info exists best($port)]} {
            error "spares: set $name names clock $port, which the level does not have"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_spare ${prefix}_${port}_flop_$index SDFHx1_ASAP7_75t_R $x $y $group]
            foreach pin {D SI SE} {
                [$inst findITerm $pin] connect $low_net
            }
            [$inst findITerm CLK] connect $best($port)
            lappend cells $inst
        }
    }
    $low_net setDoNotTouch 1

    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr total [llength $cells]
    lappend report [format "%-12s %-6s %8.3f %8.3f %3d cells %6.3f um2" $name [dict get $plan region] $x $y [llength $cells] $area]
}
# ----------------------------------------------------------------------------
# Test control port
# ----------------------------------------------------------------------------

# With the spares in place, repair left the SE pin of reset_n_q on the
# tile's scan_en port net, which then missed hold in the scan_enable mode by
# 18 ps, since the functional constraints give scan_en no timing. The port
# drives one buffer, held with its net through repair, and repair builds
# the tree behind it.
if {$level eq "ssr_tile"} {
    set port_net [[$block findBTerm scan_en] getNet]
    set buffered [odb::dbNet_create $block scan_en_port]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_port_buffer]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    puts "spares: scan_en drives scan_en_port_buffer, which drives [llength [$buffered getITerms]] pins"
}
global_connect

set report_file [open $results/spares.txt w]
puts $report_file [join $report \n]
close $report_file
puts [join $report \n]
puts "spares: $total cells in [llength $sets] sets"

write_db $results/5_scan_stitch.odb
