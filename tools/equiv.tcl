# ==============================================================================
# equiv.tcl    eqcheck proof of a netlist against the RTL
# ==============================================================================

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

set usage "tclsh tools/equiv.tcl -top NAME -netlist FILE -work DIR -clocks {CLK..}\
 -files {RTL..} \[-stages DIR\] \[-blackbox MODULE\] \[-macro_lib LIB\] \[-wall SECONDS\] \[-threads N\]"

set options [dict create -stages {} -blackbox {} -macro_lib {} -wall 3600 -threads 4]
foreach {key value} $argv {
    if {![dict exists $options $key] && $key ni {-top -netlist -work -clocks -files}} {
        error "unknown option $key\nusage: $usage"
    }
    dict set options $key $value
}
foreach key {-top -netlist -work -clocks -files} {
    if {![dict exists $options $key]} { error "$key is required\nusage: $usage" }
}
set top   [dict get $options -top]
set tools [file dirname [file normalize [info script]]]
set synth [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "gatesyn"}]
set equiv [expr {[info exists ::env(EQUIV)] ? $::env(EQUIV) : "eqcheck --config"}]

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the resolved work folder with every input copied one level below.
file mkdir [dict get $options -work]
set work  [file normalize [dict get $options -work]]
set input $work/in
file delete -force $input $work/report.json $work/eqcheck.log
file mkdir $input

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {RVT LVT SLVT} {
    lappend libs $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
    }
}
set macro_lib [dict get $options -macro_lib]
if {$macro_lib ne ""} {
    file copy $macro_lib $input/[file tail $macro_lib]
    lappend libs $input/[file tail $macro_lib]
}

# ------------------------------------------------------------------------------
# Reference without scan outputs
# ------------------------------------------------------------------------------

set ref [list {*}$synth ref --top $top --threads [dict get $options -threads] --remove-port scan_out -o $input/ref.v]
foreach lib $libs { lappend ref --lib $lib }
if {[dict get $options -blackbox] ne ""} {
    lappend ref --blackbox [dict get $options -blackbox]
}
exec {*}$ref {*}[dict get $options -files] >@stdout 2>@stderr

# ------------------------------------------------------------------------------
# Netlist copy without scan outputs
# ------------------------------------------------------------------------------

set source [open [dict get $options -netlist]]
set text [read $source]
close $source

set start [string first "module $top" $text]
set end   [string first ";" $text $start]
set head  [string range $text $start $end]
regsub -all {,\s*scan_out\M} $head "" head
regsub -all {\mscan_out\s*,\s*} $head "" head
set text [string replace $text $start $end $head]
regsub -line {^(\s*)output(\s+\[[^]]*\])?\s+scan_out;} $text {\1wire\2 scan_out;} text

set copy [open $input/net.v w]
puts -nonewline $copy $text
close $copy

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

set golden    'in/ref.v'
set candidate 'in/net.v'
if {[file exists $input/ref.v.boxes]} {
    set golden    "\['in/ref.v', 'in/ref.v.boxes'\]"
    set candidate "\['in/net.v', 'in/ref.v.boxes'\]"
}

set hints {}
if {[dict get $options -stages] ne ""} {
    file copy [dict get $options -stages] $input/stages
    set hints "'in/stages'"
}

set template [open $tools/equiv.yaml]
set job [read $template]
close $template
set job [string map [list \
    @GOLDEN@    $golden \
    @CANDIDATE@ $candidate \
    @TOP@       $top \
    @LIBS@      [join [lmap lib $libs { format '%s' $lib }] ", "] \
    @CLOCKS@    [join [lmap clock [dict get $options -clocks] { format '%s' $clock }] ", "] \
    @HINTS@     $hints \
    @THREADS@   [dict get $options -threads] \
    @WALL@      [dict get $options -wall]] $job]

# Several clocks: the pulse guards do not apply, and crossings are left to
# the crossing check.
if {[llength [dict get $options -clocks]] > 1} {
    append job "control_rule: off\n"
}

set file [open $work/job.yaml w]
puts -nonewline $file $job
close $file

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

cd $work
if {[catch {exec {*}$equiv job.yaml >@stdout 2>@stderr} message]} {
    puts stderr "equiv.tcl: eqcheck did not prove $top equal ($message)"
    exit 1
}
