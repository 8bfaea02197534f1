# ============================================================================
# floorplan_ssr_top.tcl    Top outline, tiles, fences, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_verilog $::env(NETLIST)
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set site       [[$db findMaster $tap_master] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tile       [$db findMaster $tile_master]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

# ----------------------------------------------------------------------------
# Cells by region
# ----------------------------------------------------------------------------

# Flat synthesis names only registers and wrapped cells by module. Each
# unnamed cell takes the region of the nearest named cell that drives it,
# and failing that of the nearest one that it drives. Nets of over 32 pins
# are not followed, so clock, reset and enable trees carry no region.
set seeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach {region patterns} [concat $regions [list channel $channel_cells]] {
        foreach pattern $patterns {
            if {![info exists label($inst)] && [string match $pattern $name]} {
                set label($inst) $region
                lappend seeds $inst
            }
        }
    }
}

proc spread_labels {seeds from_pins to_pins} {
    upvar label label
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm $from_pins] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [llength [$net getITerms]] > 32} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[$other $to_pins] && ![info exists label($neighbour)]
                        && ![[$neighbour getMaster] isBlock]} {
                        set label($neighbour) $label($inst)
                        lappend next $neighbour
                    }
                }
            }
        }
        set queue $next
    }
}
spread_labels $seeds isOutputSignal isInputSignal
spread_labels [array names label] isInputSignal isOutputSignal

foreach region [concat [dict keys $regions] channel] {
    set region_area($region) 0.0
    set region_cells($region) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set region [expr {[info exists label($inst)] ? $label($inst) : "channel"}]
    set region_area($region) [expr {$region_area($region) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend region_cells($region) $inst
}
foreach region [array names region_area] {
    puts [format "floorplan: %-8s %6d cells %8.1f um2" $region [llength $region_cells($region)] $region_area($region)]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline and the tile origins are frozen. What the netlist would need is
# derived beside them and printed: the spine as high as its wires need at
# spine_track_use of the M4 and M6 tracks (the broadcast and the merged
# return are shared by all tiles, so one tile's spine pins give the wire
# count), and the west and east blocks as wide as their cells need at
# fp_cell_density.
set spine_wires 0
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pattern $spine_pins {
        if {[string match $pattern [$mterm getName]]} {
            incr spine_wires
            break
        }
    }
}
set tracks_per_um 0.0
foreach layer $spine_layers {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [[$tech findLayer $layer] getPitch]]}]
}
set spine_needed [snap_up [expr {$spine_wires / ($spine_track_use * $tracks_per_um)}] $row_height]

# The tile pins stand on the tile's own tracks of their layer, so the
# column pitch is a whole number of that layer's pitches and one pitch is
# kept spare.
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set tile_pin [lindex [$mterm getMPins] 0]
        break
    }
}
set pin_box       [lindex [$tile_pin getGeometry] 0]
set pin_layer     [$pin_box getTechLayer]
set pin_pitch     [microns [$pin_layer getPitch]]
set channel_needed [expr {[snap_up [expr {$tile_width + $column_channel}] $pin_pitch] - $tile_width}]

set core_height_needed [expr {2 * $tile_height + $spine_needed}]
set west_needed [snap_up [expr {$region_area(west) / $fp_cell_density / $core_height_needed}] $site_width]

# The control pins must also fit along the west block's south edge, so that
# they never reach it over a tile. Pins stand two tracks apart, and a
# quarter of the slots is left for the corner and for snapping to tracks.
set pins_per_um 0.0
foreach layer $pin_ver_layers {
    set pins_per_um [expr {$pins_per_um + 0.5 / [microns [[$tech findLayer $layer] getPitch]]}]
}
set control_pins [llength [port_names $pin_south_west]]
set west_needed  [expr {max($west_needed, [snap_up [expr {1.25 * $control_pins / $pins_per_um}] $site_width])}]
set east_needed  [snap_up [expr {$region_area(east) / $fp_cell_density / $core_height_needed}] $site_width]
puts [format "floorplan: needed spine %d wires, %.3f um; channel %.3f um; west %.3f um; east %.3f um" \
          $spine_wires $spine_needed $channel_needed $west_needed $east_needed]

set die_width    $fp_die_width
set die_height   $fp_die_height
set spine_height $fp_spine_height
set west_width   $fp_west_width
set east_width   $fp_east_width
set core_x0      $fp_core_margin
set core_y0      $fp_core_margin
set core_width   [expr {$die_width - 2 * $fp_core_margin}]
set core_height  [expr {$die_height - 2 * $fp_core_margin}]
set column_xs    [lmap x $fp_tile_column_x {expr {$core_x0 + $x}}]
set channel      [expr {[lindex $column_xs 1] - [lindex $column_xs 0] - $tile_width}]
puts [format "floorplan: frozen spine %.3f um; channel %.3f um; west %.3f um; east %.3f um; die %.3f x %.3f um" \
          $spine_height $channel $west_width $east_width $die_width $die_height]

if {abs($core_height - 2 * $tile_height - $spine_height) > 1e-6} {
    error "floorplan: core height $core_height is not two tiles and the spine"
}
set east_gap [expr {$core_x0 + $core_width - $east_width - ([lindex $column_xs end] + $tile_width)}]
if {[lindex $column_xs 0] < $core_x0 + $west_width - 1e-6 || $east_gap < $pin_pitch - 1e-6} {
    error "floorplan: the tile columns overlap the west or the east block"
}

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile row r stands in column r/2. Even rows face north from the south
# row (R0) and odd rows are mirrored into the north row (MX), so every
# tile's pins face the spine. Every column must leave the tile pins on the
# top's tracks of their layer.
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile && [regexp {([0-9]+)$} [$inst getName] -> row]} {
        lappend tiles [list $row $inst]
    }
}
if {[llength $tiles] != 2 * $tile_columns || [llength $column_xs] != $tile_columns} {
    error "floorplan: [llength $tiles] tiles and [llength $column_xs] columns, [expr {2 * $tile_columns}] and $tile_columns expected"
}
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
foreach entry [lsort -integer -index 0 $tiles] {
    lassign $entry row inst
    set x [lindex $column_xs [expr {$row / 2}]]
    if {([ord::microns_to_dbu $x] + $pin_offset - $track_origin) % $track_step != 0} {
        error "floorplan: column [expr {$row / 2}] at $x um leaves the tile pins off the $pin_layer tracks"
    }
    if {$row % 2 == 0} {
        set y $core_y0
        set orientation R0
    } else {
        set y [expr {$core_y0 + $tile_height + $spine_height}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set tile_x($row) $x
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The column channels are kept for routing. Their rows would be too short
# to hold a tap.
for {set column 0} {$column < $tile_columns - 1} {incr column} {
    set x0 [expr {$tile_x([expr {2 * $column}]) + $tile_width}]
    set x1 [expr {$x0 + $channel}]
    foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $tile_height}] \
                          [expr {$core_y0 + $tile_height + $spine_height}] [expr {$core_y0 + $core_height}]] {
        odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                                      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
}

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------

set region_box(west) [list $core_x0 $core_y0 [expr {$core_x0 + $west_width}] [expr {$core_y0 + $core_height}]]
set region_box(east) [list [expr {$core_x0 + $core_width - $east_width}] $core_y0 \
                           [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
foreach region [dict keys $regions] {
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType EXCLUSIVE
    lassign $region_box($region) x0 y0 x1 y1
    odb::dbBox_create $fence [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                             [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $fence $region]
    foreach inst $region_cells($region) {
        $group addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

set report [open $results/1_floorplan.rpt w]
puts $report [format "outline      die %.3f %.3f" $die_width $die_height]
puts $report [format "outline      core %.3f %.3f" $core_width $core_height]
foreach region [dict keys $regions] {
    lassign $region_box($region) x0 y0 x1 y1
    puts $report [format "utilization  %s %.4f %.2f" $region \
        [expr {$region_area($region) / (($x1 - $x0) * ($y1 - $y0))}] $fp_utilization_max]
}
puts $report [format "channel      spine %.3f %.1f" $spine_height $channel_max]
puts $report [format "channel      column %.3f %.1f" $channel $channel_max]
close $report

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_region {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

# Each tile's chain ports stand in the middle of its far edge, on M7, over
# which they reach the tile.
set scan_step 1.0
foreach entry $tiles {
    lassign $entry row inst
    set centre [expr {$tile_x($row) + $tile_width / 2}]
    set y [expr {$row % 2 ? $die_height : 0}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $row + $chain}]
        place_pin -pin_name "scan_in\[$bit\]"  -layer M7 -force_to_die_boundary \
            -location [list [expr {$centre - (4 - $chain) * $scan_step}] $y]
        place_pin -pin_name "scan_out\[$bit\]" -layer M7 -force_to_die_boundary \
            -location [list [expr {$centre + (1 + $chain) * $scan_step}] $y]
    }
}

set spine_y0 [expr {$core_y0 + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set east_x0  [lindex $region_box(east) 0]
set top_scan {}
for {set bit $top_scan_first} {$bit < $top_scan_first + $scan_chains} {incr bit} {
    lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set_io_pin_constraint -pin_names [port_names $pin_west_spine] -region [edge_region left $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names [port_names $pin_west]       -region left:*
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set_io_pin_constraint -pin_names [port_names $pin_east] \
    -region [edge_region right [expr {$spine_centre - $pin_east_span / 2}] [expr {$spine_centre + $pin_east_span / 2}]]
set_io_pin_constraint -pin_names [port_names $pin_south_west] -region [edge_region bottom 0 [expr {$core_x0 + $west_width}]]
set_io_pin_constraint -pin_names [concat [port_names $pin_south_east] $top_scan] \
    -region [edge_region bottom $east_x0 $die_width]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Row pieces narrower than a column channel are dropped, so that the
# channels hold no endcaps under their keep-outs.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# ----------------------------------------------------------------------------
# Region members
# ----------------------------------------------------------------------------

# The scan swap replaces every flop by a new instance, which joins no group.
# The members are written out by name, so that placement can restore them.
set member_file [open $results/1_floorplan.groups w]
foreach region [dict keys $regions] {
    foreach inst $region_cells($region) {
        puts $member_file "$region [$inst getName]"
    }
}
close $member_file

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
