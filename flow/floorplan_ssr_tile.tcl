# ============================================================================
# floorplan_ssr_tile.tcl    Tile outline, rows, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_verilog $::env(NETLIST)
link_design $top_module

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cell area at fp_cell_density, in the
# 91 x 50 um aspect of the tile outline, rounded up to whole rows and sites.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}
set site        [[[ord::get_db] findMaster $tap_master] getSite]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set core_area   [expr {$cell_area / $fp_cell_density}]
set core_height [expr {ceil(sqrt($core_area * $fp_aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $fp_core_margin}]
set die_height  [expr {$core_height + 2 * $fp_core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $core_width $core_height $die_width $die_height]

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

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
