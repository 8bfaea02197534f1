# ============================================================================
# detail_place.tcl    Repair, legalization and placed timing
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/5_scan_stitch.odb
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {$place_buffer_ports} {
    buffer_ports
}

# The functional constraints hold the test controls constant, which hides
# their fanout from repair. The case is lifted while repair_design builds
# their buffer trees, and set again for the reports.
set test_controls [get_ports $test_control_ports]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
improve_placement

# Release 2.3 holds the centre of each spare set to its plan site, because
# legalization pushed the top's sets up to 1.8 um off their sites and left a
# clamp 25.15 um from its nearest set. The cells of a set are moved by the
# centre's offset and placed again, and then held for the later stages. A
# set pushed further than SPARE_CENTRE um found no room at its site, and
# moving it back filled the global route at the tile pins beside it to
# 138%, so it stays where legalization put it.
if {[info exists ::env(SPARE_CENTRE)]} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set plan  [open $::env(FLOW_DIR)/spares_$level.csv]
    set sites {}
    while {[gets $plan line] >= 0} {
        set fields [split $line ,]
        if {[string match #* $line] || [lindex $fields 0] in {"" set}} {
            continue
        }
        lappend sites [lindex $fields 0] [lindex $fields 2] [lindex $fields 3]
    }
    close $plan
    set crowded {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set worst 0.0
        foreach {name x y} $sites {
            set cells [lmap inst [$block getInsts] {
                expr {[string match spare_${name}_* [$inst getName]] ? $inst : [continue]}
            }]
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $cells {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set dx [expr {int($x * $dbu - $sum_x / [llength $cells])}]
            set dy [expr {int($y * $dbu - $sum_y / [llength $cells])}]
            set offset [expr {(abs($dx) + abs($dy)) / double($dbu)}]
            if {$pass == 0 && $offset > $::env(SPARE_CENTRE)} {
                lappend crowded $name
            }
            if {$name in $crowded} {
                continue
            }
            set worst [expr {max($worst, $offset)}]
            foreach inst $cells {
                lassign [$inst getLocation] cell_x cell_y
                $inst setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
            }
        }
        detailed_placement
        puts [format "detail_place: spare set centres moved by up to %.2f um in pass %d" $worst $pass]
    }
    puts "detail_place: spare sets left where legalization put them: $crowded"
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
