# ============================================================================
# power_split.tcl    Register power with the data pins held still
# ============================================================================

proc note {text} { puts "[clock format [clock seconds] -format %T] $text"; flush stdout }

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "Error: $name is not set"; exit 1 }
    return $::env($name)
}

if {[catch {
    foreach lib [need PG_LIBS] { read_liberty $lib }
    read_verilog [need PG_NETLIST]
    link_design [need PG_TOP]
    if {[info exists ::env(PG_SPEF)] && $::env(PG_SPEF) ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PG_SPEF)] 1]
        read_spef $::env(PG_SPEF)
        sta::set_path_divider /
    }
    note "design read"
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    if {[info exists ::env(PG_PORTS)] && $::env(PG_PORTS) ne ""} { source $::env(PG_PORTS) }
    namespace eval ::so {}
    source [need PG_ACTIVITY]

    note "activity set"
    set seq [need PG_SEQ]
    set clock_pins [need PG_CLOCK_PINS]
    set scene [sta::cmd_scene]
    set annotated {}
    set registers {}
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set name [string map {\\ {}} [get_full_name $inst]]
        set cell [get_property $inst ref_name]
        dict set annotated $name [list $cell {*}[sta::instance_power $inst $scene]]
        if {[regexp $seq $cell]} { lappend registers $inst }
    }

    note "annotated power of [dict size $annotated] instances"
    # Every register pin but the clock pin is held at density 0 with its own
    # duty, so the internal power left is what the clock alone costs. The
    # duties are read before any is set, because each change propagates anew.
    set hold {}
    foreach inst $registers {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_property $pin lib_pin_name] in $clock_pins} continue
            lappend hold $pin [lindex [get_property $pin activity] 1]
        }
    }
    set held 0
    foreach {pin duty} $hold {
        sta::set_power_pin_activity $pin 0 $duty
        incr held
    }
    note "held $held pins"
    set out [open [need PG_OUT] w]
    puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tinternal_clock_w"
    set reg_names {}
    foreach inst $registers {
        set name [string map {\\ {}} [get_full_name $inst]]
        dict set reg_names $name [lindex [sta::instance_power $inst $scene] 0]
    }
    dict for {name row} $annotated {
        set clock ""
        if {[dict exists $reg_names $name]} { set clock [dict get $reg_names $name] }
        puts $out [join [list $name {*}$row $clock] \t]
    }
    close $out
    puts "REGISTERS [llength $registers] HELD_PINS $held"
} message]} {
    puts "Error: $message"
    exit 1
}
puts "POWER_SPLIT FINISHED"
