# ============================================================================
# floorplan_ssr_tile.tcl    Tile outline, rows, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_verilog $::env(NETLIST)
link_design $top_module

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen. The core that the synthesized area would need at
# fp_cell_density is printed beside it, and the report below holds what the
# frozen core gives to the utilization target.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}
set site        [[[ord::get_db] findMaster $tap_master] getSite]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set sized_area   [expr {$cell_area / $fp_cell_density}]
set sized_height [expr {ceil(sqrt($sized_area * $fp_aspect) / $row_height) * $row_height}]
set sized_width  [expr {ceil($sized_area / $sized_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2 would size the core %.3f x %.3f um" \
          $cell_area $sized_width $sized_height]

set die_width   $fp_die_width
set die_height  $fp_die_height
set core_width  [expr {$die_width - 2 * $fp_core_margin}]
set core_height [expr {$die_height - 2 * $fp_core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
          $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $fp_core_margin $fp_core_margin \
                     [expr {$fp_core_margin + $core_width}] [expr {$fp_core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach {patterns start end} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -group -order \
        -region [format "%s:%.3f-%.3f" $pin_edge [expr {$start * $die_width}] [expr {$end * $die_width}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer \
    -exclude left:* -exclude right:* -exclude bottom:*

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

set placed_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] \
                                        * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $results/1_floorplan.rpt w]
puts $report [format "outline      die %.3f %.3f" $die_width $die_height]
puts $report [format "outline      core %.3f %.3f" $core_width $core_height]
puts $report [format "utilization  core %.4f %.2f" [expr {$placed_area / ($core_width * $core_height)}] $fp_utilization_max]
close $report
puts [format "floorplan: cells and taps %.1f um2, %.1f%% of the core" \
          $placed_area [expr {100 * $placed_area / ($core_width * $core_height)}]]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
