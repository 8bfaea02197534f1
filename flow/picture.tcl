# ============================================================================
# picture.tcl    Layout picture of a placed level
# ============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ssr_top"} {
    read_lef $::env(TILE_LEF)
}
read_def $results/6_detail_place.def

# The picture is drawn without the GUI, so display settings go with the
# command. Cells and the straps from M6 up are shown.
set options {}
foreach layer {M1 M2 M3 M4 M5} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -width 1600 [file normalize $results/6_detail_place.png]
