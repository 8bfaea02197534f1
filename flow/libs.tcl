# ============================================================================
# libs.tcl    Technology, cells and settings of one level
# ============================================================================

set level     $::env(LEVEL)
set results   $::env(RESULTS)
set platform  $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/$level.cfg.tcl

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Placement times the slow corner alone. Stages that repair hold load the
# fast corner beside it, and each timing view is written with one corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach {group stamp suffix} {
            SEQ    220123 lib
            INVBUF 220122 lib.gz
            SIMPLE 211120 lib.gz
            AO     211120 lib.gz
            OA     211120 lib.gz
        } {
            read_liberty {*}$corner_option \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}
        }
    }
    foreach lib [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}] {
        read_liberty {*}$corner_option $lib
    }
}
