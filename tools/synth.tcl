# ==============================================================================
# synth.tcl    gatesyn synthesis of one Pitcairn-SSR level
# ==============================================================================

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

set usage "gatesyn tools/synth.tcl -top NAME -sdc FILE -out DIR -files {RTL..}\
 \[-resets {PORT..}\] \[-blackbox MODULE\] \[-macro_lib LIB\] \[-macro_lef LEF\] \[-threads N\] \[-clock_gate CELL\]\
 \[-effort LEVEL\] \[-tries N\] \[-aim SHARE\]"

set options [dict create -blackbox {} -macro_lib {} -macro_lef {} -resets {} -threads 8 -clock_gate {} \
                 -effort {} -tries {} -aim {}]
foreach {key value} $argv {
    if {![dict exists $options $key] && $key ni {-top -sdc -out -files}} {
        error "unknown option $key\nusage: $usage"
    }
    dict set options $key $value
}
foreach key {-top -sdc -out -files} {
    if {![dict exists $options $key]} { error "$key is required\nusage: $usage" }
}
set top    [dict get $options -top]
set out    [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# SS Liberty of the three flavours, mixed by slack and leakage
set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set flavours {RVT LVT SLVT}

foreach flavour $flavours {
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
    }
}
if {[dict get $options -macro_lib] ne ""} {
    read_liberty [dict get $options -macro_lib]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
if {[dict get $options -macro_lef] ne ""} {
    read_lef [dict get $options -macro_lef]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 and the falling-edge flops have no SDFH twin, so scan insertion
# could not swap them. Scan flops come only from the scan step, and the weak
# xp cells stay out as in the kit's flow. Without -clock_gate the only clock
# gates are those that the RTL instantiates.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and their stored polarity, so that the netlist
# can be proved register by register against the RTL and scan can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[dict get $options -resets] ne ""} {
    set_reset_inputs [dict get $options -resets]
}

if {[dict get $options -blackbox] ne ""} {
    read_rtl -top $top -blackbox [dict get $options -blackbox] {*}[dict get $options -files]
} else {
    read_rtl -top $top {*}[dict get $options -files]
}
link_design $top

# Instantiated clock gates stay even when their enable is constant.
set gates {}
foreach cell [get_cells -hierarchical -quiet *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# The mode files of release 2.1 lie a folder below those that they source,
# so the constraints folder is opened to them too.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] [dict get $options -sdc]

# Aiming under the period leaves room for the wires that layout adds to the
# normalizer beyond the estimate, which the wider search spends otherwise.
if {[dict get $options -aim] ne ""} {
    set_layout_estimate -figures [list aim [dict get $options -aim]]
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Enables of registers become clock gates of the named cell. The proof then
# needs the hints folder, which pairs each gated register with its enable.
set gating [expr {[dict get $options -clock_gate] ne ""}]
if {$gating} {
    set_clock_gating -cells [dict get $options -clock_gate]
}

# Release 2.3 searches further, which brings both levels under their
# starting utilization targets. Earlier releases keep the default search.
set search {}
foreach key {-effort -tries} {
    if {[dict get $options $key] ne ""} {
        lappend search $key [dict get $options $key]
    }
}

synthesize {*}$search -stages $out/stages

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                > $out/synth_results.txt
report_cell_usage -flat       > $out/synth_cells.txt
report_checks -path_count 4   > $out/synth_paths.txt
report_worst_slack -max       > $out/synth_slack.txt

# Flavour share of the standard cells, against the specification's 32% for
# SLVT. Macros and hardened blocks are listed apart and not counted.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set macros 0
foreach cell [get_cells *] {
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default        { incr macros }
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }

set report [open $out/synth_flavours.txt w]
puts $report [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts $report [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
}
puts $report [format "%-8s %8d" total $total]
puts $report [format "%-8s %8d" macros $macros]
close $report

write_netlist $out/synth.v
if {$gating} {
    write_hints $out/hints
}
