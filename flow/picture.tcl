# ============================================================================
# picture.tcl    Layout picture of a placed or routed level
# ============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ssr_top"} {
    read_lef $::env(TILE_LEF)
}
read_def $results/$stage.def

# The picture is drawn without the GUI, so display settings go with the
# command. A placed level shows cells and the straps from M6 up, and a
# routed one shows its signal wires as well.
set options {}
if {$stage ne "final"} {
    foreach layer {M1 M2 M3 M4 M5} {
        lappend options -display_option [list "Layers/$layer" false]
    }
}
save_image {*}$options -width 1600 [file normalize $results/$stage.png]
