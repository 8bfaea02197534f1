# ============================================================================
# route_trial.tcl    Trial global route and spine track use
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/6_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc microns {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -guide_file $results/7_route_trial.guide \
    -congestion_report_file $results/7_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Spine track use
# ----------------------------------------------------------------------------

# Every net with a guide on a spine layer across a cut through the spine
# counts as one wire there. Cuts are taken at the middle of each column
# channel and of each tile column.
set spine_y0 0
set spine_y1 [microns [[$block getDieArea] yMax]]
set cuts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
        lappend cuts [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        lappend cuts [expr {[microns [$box xMax]] + $column_channel / 2}]
    } else {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    }
}
set cuts [lrange [lsort -real $cuts] 0 end-1]

set guides [open $results/7_route_trial.guide]
set net ""
while {[gets $guides line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
        set net $words
    } elseif {[llength $words] == 5} {
        lassign $words x0 y0 x1 y1 layer
        if {[lsearch -exact $spine_layers $layer] < 0} {
            continue
        }
        set x0 [microns $x0]
        set x1 [microns $x1]
        set y0 [microns $y0]
        set y1 [microns $y1]
        if {$y1 <= $spine_y0 || $y0 >= $spine_y1} {
            continue
        }
        foreach cut $cuts {
            if {$x0 < $cut && $x1 > $cut} {
                set crossing($layer,$cut,$net) 1
            }
        }
    }
}
close $guides

set worst 0.0
foreach layer $spine_layers {
    set tracks [expr {int(($spine_y1 - $spine_y0) / [microns [[$tech findLayer $layer] getPitch]])}]
    foreach cut $cuts {
        set wires [llength [array names crossing "$layer,$cut,*"]]
        set use [expr {100.0 * $wires / $tracks}]
        set worst [expr {max($worst, $use)}]
        puts [format "spine %s at x %7.2f um: %4d wires on %4d tracks, %5.1f%%" $layer $cut $wires $tracks $use]
    }
}
foreach cut $cuts {
    set wires 0
    set tracks 0
    foreach layer $spine_layers {
        incr wires [llength [array names crossing "$layer,$cut,*"]]
        incr tracks [expr {int(($spine_y1 - $spine_y0) / [microns [[$tech findLayer $layer] getPitch]])}]
    }
    puts [format "spine M4+M6 at x %7.2f um: %4d wires on %4d tracks, %5.1f%%" $cut $wires $tracks [expr {100.0 * $wires / $tracks}]]
}

# ----------------------------------------------------------------------------
# Region utilization
# ----------------------------------------------------------------------------

# Every placed cell counts in the region that holds its centre, repair
# buffers and taps included. The spine is measured between the fences.
set spine_x0 [microns [[lindex [[$block findRegion west] getBoundaries] 0] xMax]]
set spine_x1 [microns [[lindex [[$block findRegion east] getBoundaries] 0] xMin]]
set areas [dict create west 0.0 east 0.0 spine 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$x < $spine_x0} {
        dict set areas west [expr {[dict get $areas west] + $area}]
    } elseif {$x > $spine_x1} {
        dict set areas east [expr {[dict get $areas east] + $area}]
    } elseif {$y > $spine_y0 && $y < $spine_y1} {
        dict set areas spine [expr {[dict get $areas spine] + $area}]
    }
}
foreach region {west east} {
    set box [lindex [[$block findRegion $region] getBoundaries] 0]
    set region_area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    puts [format "region %-5s %8.1f um2 of cells in %8.1f um2, %5.1f%%" $region \
              [dict get $areas $region] $region_area [expr {100.0 * [dict get $areas $region] / $region_area}]]
}
set spine_area [expr {($spine_x1 - $spine_x0) * ($spine_y1 - $spine_y0)}]
puts [format "region spine %8.1f um2 of cells in %8.1f um2, %5.1f%%" \
          [dict get $areas spine] $spine_area [expr {100.0 * [dict get $areas spine] / $spine_area}]]

write_db $results/7_route_trial.odb
