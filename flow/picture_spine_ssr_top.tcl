# ============================================================================
# picture_spine_ssr_top.tcl    Placed cells along the top's spine
# ============================================================================

set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $results/6_detail_place.def

# Wires and straps are hidden, so that only the cells show. Each picture is
# one half of the spine with a tile row's edge on either side.
set block [ord::get_db_block]
set spine_y0 0.0
set spine_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set spine_y0 [expr {max($spine_y0, [ord::dbu_to_microns [$box yMax]])}]
        } else {
            set spine_y1 [expr {min($spine_y1, [ord::dbu_to_microns [$box yMin]])}]
        }
    }
}
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach {half x0 x1} [list west 0 [expr {$die_x1 / 2}] east [expr {$die_x1 / 2}] $die_x1] {
    save_image {*}$options -width 2400 \
        -area [list $x0 [expr {$spine_y0 - 4}] $x1 [expr {$spine_y1 + 4}]] \
        [file normalize $results/6_detail_place_spine_$half.png]
}
