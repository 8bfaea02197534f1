# ============================================================================
# picture_eco.tcl    Routed region of the top's ECO cells
# ============================================================================

set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $results/final.def

# Highlights are drawn only with the GUI loaded, so the script runs under
# -gui on an offscreen display and exits by itself.
if {![gui::enabled]} {
    error "picture: run with -gui, so that the new cells can be highlighted"
}

set block  [ord::get_db_block]
set margin 8.0

# ----------------------------------------------------------------------------
# Region of the new cells
# ----------------------------------------------------------------------------

set list [open $results/eco_cells.txt]
set names [split [string trim [read $list]] \n]
close $list

set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no instance $name"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    gui::highlight_inst $name 0
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Wires above M1 hide the cells, so only the cells and their highlight show.
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -width 300 \
    -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    [file normalize $results/eco_region.png]
exit
