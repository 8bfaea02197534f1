# ==============================================================================
# ssr_normalizer_datapath.tcl    Release 2.0 normalizer datapath against 1.2
# ==============================================================================

# Run as yosys -c in the proof folder. GATE_SOURCE names the release 2.0
# normalizer. With the clock gate passing the clock, every register of the
# two releases is paired by name and each pair, and the output, is proved
# to take the same next value from the same values (equiv_struct merges the
# equal arithmetic, equiv_simple proves the rest). Registers that only
# release 2.0 has (the gate's history) stay unpaired.
set common {release_1_2/ssr_pkg.sv release_1_2/ssr_recip_table.sv release_1_2/ssr_recip.sv
            release_2_0/ssr_clock_gate.sv release_1_2/ssr_normalizer_release_1_2.sv}
set files [concat $common $::env(GATE_SOURCE) ssr_normalizer_wraps.sv]

# The register wires of each side are listed as they are read
foreach side {gold gate} {
    yosys design -reset
    yosys read_slang --top ssr_normalizer_$side {*}$files
    yosys proc
    yosys flatten
    yosys memory_map
    yosys opt_clean
    yosys tee -q -o registers_$side.txt select -list t:\$dff %co:+\[Q\] w:* %i
    yosys design -stash $side
}

# Every register of release 1.2 must have a partner of its name
foreach side {gold gate} {
    set names($side) {}
    set in [open registers_$side.txt]
    foreach line [split [read $in] \n] {
        if {$line ne ""} {
            lappend names($side) [lindex [split $line /] end]
        }
    }
    close $in
}
if {[llength $names(gold)] == 0} {
    puts "FAIL: datapath: no registers read from release 1.2"
    exit 1
}
set unpaired {}
foreach name $names(gold) {
    if {[lsearch -exact $names(gate) $name] < 0} {
        lappend unpaired $name
    }
}
if {[llength $unpaired]} {
    puts "FAIL: datapath: registers of release 1.2 without a partner: $unpaired"
    exit 1
}

yosys design -copy-from gold -as gold ssr_normalizer_gold
yosys design -copy-from gate -as gate ssr_normalizer_gate

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_struct
yosys equiv_simple -seq 1
yosys tee -o datapath_status.txt equiv_status
yosys equiv_status -assert
yosys log "datapath: [llength $names(gold)] registers of release 1.2 paired with release 2.0, [llength $names(gate)] in release 2.0"
