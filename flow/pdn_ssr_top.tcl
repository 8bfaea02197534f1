# ============================================================================
# pdn_ssr_top.tcl    Top grid from the bumps to rails and tiles
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

set die         [$block getDieArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
set core        [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The tiles' own VDD is the switched VDD_SPLAT. Every other cell is on VDD.
set tile_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_names [$inst getName]
    }
}
set tile_pattern "^([join $tile_names |])\$"
foreach net {VDD VDD_SPLAT} {
    if {[$block findNet $net] eq "NULL"} {
        odb::dbNet_create $block $net
    }
}
add_global_connection -net VDD       -inst_pattern "^(?!([join $tile_names |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SPLAT -inst_pattern $tile_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS       -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SPLAT

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The map gives each bump's row and column on the 40 um grid, which is
# centred on the die.
set bumps {}
set columns 0
set rows 0
set map [open $grid_bumps]
gets $map header
if {$header ne "bump,row,column,net"} {
    error "pdn: $grid_bumps has the header '$header'"
}
while {[gets $map line] >= 0} {
    lassign [split $line ,] name row column net
    lappend bumps [list $name $row $column $net]
    set columns [expr {max($columns, $column + 1)}]
    set rows    [expr {max($rows, $row + 1)}]
}
close $map

set bump_file [open $results/bumps.txt w]
foreach bump $bumps {
    lassign $bump name row column net
    set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $bump_pitch}]
    dict lappend column_nets $column $net
    set bump_x($column) $x
    puts $bump_file [format "%-4s %-10s %8.3f %8.3f" $name $net $x $y]
}
close $bump_file

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails, M5 and M6 feed the top's own cells and stop at the tiles. M8
# carries VDD and VSS along the spine, and each bump gets an M9 strap of
# its own net under its centre.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $grid_m5_pitch -offset $grid_m5_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch -offset 1.5 -nets {VDD VSS}

# M7 runs over the west and east blocks at half the grid pitch, because it
# carries their whole supply the 57 um from the spine's M8 to their ends.
# Between the blocks it stands only every grid_spine_m7_pitch, where it
# joins the spine's M8 to its M6, because the spine's signals need the M7
# tracks. Over the tiles those straps give way to the tile grid's VDD_SPLAT
# and VSS.
set core_x0 [microns [$core xMin]]
foreach region {west east} {
    set box [lindex [[$block findRegion $region] getBoundaries] 0]
    set x0 [expr {[microns [$box xMin]] - $core_x0 + 0.6}]
    set straps [expr {max(1, int(([microns [$box xMax]] - [microns [$box xMin]] - 1.2) / $grid_block_m7_pitch))}]
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.3 -pitch $grid_block_m7_pitch \
        -offset $x0 -number_of_straps $straps -nets {VDD VSS}
    set region_x0($region) [microns [$box xMin]]
    set region_x1($region) [microns [$box xMax]]
}
# The blocks also get M5 at half the pitch, between the straps above, so
# that no cell of theirs stands more than 1.35 um along its rails from a
# strap. Without them the clock buffers that crowd the east block's spine
# edge dropped 14.5 mV on their rails alone.
foreach region {west east} {
    set first [expr {ceil(($region_x0($region) - $core_x0 + 0.3 - $grid_m5_offset) / $grid_m5_pitch - 0.5)}]
    set offset [expr {$grid_m5_offset + ($first + 0.5) * $grid_m5_pitch}]
    set straps [expr {int(($region_x1($region) - $core_x0 - 0.6 - $offset) / $grid_m5_pitch) + 1}]
    if {$straps > 0} {
        add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_m5_pitch \
            -offset $offset -number_of_straps $straps -nets {VDD VSS}
    }
}

set spine_length [expr {$region_x0(east) - $region_x1(west)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.3 -pitch $grid_spine_m7_pitch \
    -offset [expr {$region_x1(west) - $core_x0 + $grid_spine_m7_pitch / 2}] \
    -number_of_straps [expr {int($spine_length / $grid_spine_m7_pitch)}] -nets {VDD VSS}

# The spine lies between the tops of the R0 tiles and the bottoms of the
# MX tiles.
set spine_y0 0
set spine_y1 $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    }
}
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# M8 runs the full width in three bands: VDD_SPLAT and VSS over each tile
# row, which also joins the tiles to each other, and VDD and VSS along the
# spine. Each band holds as many pairs of 1.6 um straps as fit 0.6 um
# inside its edges, which gives the spine two of each net.
foreach {y0 y1 nets} [list $core_y0 $spine_y0 {VDD_SPLAT VSS} \
                           $spine_y0 $spine_y1 {VDD VSS} \
                           $spine_y1 $core_y1 {VDD_SPLAT VSS}] {
    set pairs [expr {int(($y1 - $y0 - 1.2 - 2 * 1.6 - 1.0) / $grid_m8_pitch) + 1}]
    add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $grid_m8_pitch \
        -offset [expr {$y0 - $core_y0 + 0.6}] -number_of_straps $pairs -nets $nets
}

foreach column [lsort -integer [dict keys $column_nets]] {
    set nets [lsort -unique [dict get $column_nets $column]]
    set index 0
    foreach net $nets {
        set x [expr {$bump_x($column) - $core_x0 + ($index - ([llength $nets] - 1) / 2.0) * 4.0 - 0.8}]
        add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -offset $x \
            -number_of_straps 1 -nets [list $net]
        incr index
    }
}

# The platform's via arrays break the V6 and V8 spacing rules, so those
# connections get their own cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# Over each tile, M7 straps land on its M6 pins and meet the M8 straps of
# its row.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.3 -pitch $grid_m7_pitch -offset 1.0 \
    -nets {VDD_SPLAT VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

foreach net {VDD VDD_SPLAT VSS} {
    check_power_grid -net $net
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
