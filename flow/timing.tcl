# ============================================================================
# timing.tcl    Constraints and wire values for placement
# ============================================================================

read_sdc $::env(SDC)
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the trees run on
# M5 at 19, so clock nets take M5's values.
set_wire_rc -clock -layer M5

# M8 and M9 have no resistance in the platform, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Reports by corner
# ----------------------------------------------------------------------------

# A session with one corner has only the default scene.
proc report_corners {} {
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach {side name} {max setup min hold} {
            puts "$name $corner"
            report_checks -path_delay $side {*}$scene -format slack_only
        }
    }
    report_tns -max
    report_tns -min
}
