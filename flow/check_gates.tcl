# ============================================================================
# check_gates.tcl    Clock gate placement, clock slew and gated leaves
# ============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set parts    $::env(PARTS)
set needs_clock_limit $::env(REQUIRE_CLOCK_LIMIT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/$level.cfg.tcl

set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

foreach file [list $results/final.odb $results/final.spef $results/synth.v $::env(SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "$level $mode $corner: $file is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Liberty and slew limits
# ----------------------------------------------------------------------------

# The kit's clock gates put a condition on one clock-to-output fall arc,
# and the timer then drops the unconditional arc that carries the rising
# edge. Register libraries are read from run-time copies without that
# condition, as the flat timing run reads them.
set gate_condition {(timing_type : combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";}

# limits(cell/pin) and default_limit(cell) in ps, taken from the same text
# that the timer reads
set limits        [dict create]
set default_limit [dict create]

proc read_limits {text} {
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ns"} {
        set scale 1000.0
    }
    # Timing views of a partition carry limits by pin and no default.
    set library_default ""
    regexp {default_max_transition\s*:\s*([-0-9.eE+]+)} $text -> library_default
    set cell ""
    set pin  ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
            if {$library_default ne ""} {
                dict set ::default_limit $cell [expr {$library_default * $scale}]
            }
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value]} {
            dict set ::limits $cell/$pin [expr {$value * $scale}]
        }
    }
}

proc read_library {library} {
    set file [open $library rb]
    set data [read $file]
    close $file
    if {[string match *.gz $library]} {
        set data [zlib gunzip $data]
    }
    set text [encoding convertfrom utf-8 $data]
    read_limits $text
    set arcs [regsub -all $::gate_condition $text {\1} text]
    if {$arcs == 0} {
        read_liberty $library
        return
    }
    set copy [file tempfile copy_name .lib]
    puts -nonewline $copy $text
    close $copy
    read_liberty $copy_name
    file delete $copy_name
    puts "libraries: $arcs clock gate arcs made unconditional in [file tail $library]"
}

foreach vt {RVT LVT SLVT} {
    foreach {group stamp suffix} {
        SEQ    220123 lib
        INVBUF 220122 lib.gz
        SIMPLE 211120 lib.gz
        AO     211120 lib.gz
        OA     211120 lib.gz
    } {
        read_library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}
    }
}
if {[dict exists $block_libs $corner]} {
    read_library [dict get $block_libs $corner]
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------

read_db   $results/final.odb
read_spef $results/final.spef

# Each max transition that the constraints set on the design or on clock
# paths is kept beside the timer's own copy, because the timer gives no
# limit by pin. A limit on one clock is applied to every clock pin.
set sdc_limits        {}
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    sdc_set_max_transition {*}$args
    if {"-data_path" in $args && "-clock_path" ni $args} {
        return
    }
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    set objects [lrange $words 1 end]
    foreach object $objects {
        set design [expr {$object eq [current_design] || [llength [get_clocks -quiet $object]] > 0}]
        if {!$design} {
            stop "set_max_transition $args: only the design or clocks are handled"
        }
    }
    lappend ::sdc_limits $value
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits $value
    }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A mode file without a clock path limit fails, because the libraries' 320 ps
# would then pass every clock pin.
if {$needs_clock_limit && [llength $clock_path_limits] == 0} {
    stop "slew $level $mode $corner: $::env(SDC) sets no clock path limit (set_max_transition -clock_path)"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network in the database
# ----------------------------------------------------------------------------

# Names are compared without the escapes that the database puts before
# bus brackets.
proc plain {name} {
    string map {\\[ [ \\] ]} $name
}

set buffer_masters [dict create]
proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [sta::LibertyCell_is_inverter $cell]}
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set buffer [expr {$cell ne "" && ([sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell])}]
        dict set ::buffer_masters $master $buffer
    }
    dict get $::buffer_masters $master
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# root(iterm): the first cell ahead of the pin that is not a buffer or
# inverter, as {kind name inverted}, where kind is gate, port, cell or none
proc root {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none "" $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [list [expr {[llength $ports] ? "port" : "none"}] [lindex $ports 0] $inverted]
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [list gate [plain [$inst getName]] $inverted]
        }
        if {![is_buffer $inst]} {
            return [list cell [plain [$inst getName]]/[[$driver getMTerm] getName] $inverted]
        }
        set iterm [buffer_input $inst]
        set inverted [expr {$inverted ^ [is_inverter $inst]}]
        if {$iterm eq ""} {
            return [list none [plain [$inst getName]] $inverted]
        }
    }
}

set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
    }
}

# Leaves are the clock pins of registers and macros.
set leaves {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] || [is_buffer $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend leaves $iterm
        }
    }
}
puts "clock network: [llength $gates] clock gates, [llength $leaves] register and macro clock pins"

proc location {inst} {
    lmap value [$inst getLocation] { expr {double($value) / $::dbu} }
}

# ----------------------------------------------------------------------------
# Distance from each gate to its flops
# ----------------------------------------------------------------------------

if {"distance" in $parts} {
    set span_limit [expr {[info exists cts_gate_tree_span] ? $cts_gate_tree_span : ""}]
    set direct    0
    set trees     0
    set worst     -1.0
    set worst_gate ""
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            fail "distance $level: [plain [$gate getName]] drives nothing"
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        set buffers [lmap inst $loads { expr {[is_buffer $inst] ? $inst : [continue]} }]
        lassign [location $gate] gate_x gate_y

        if {[llength $buffers] > 0} {
            set nearest ""
            foreach inst $buffers {
                lassign [location $inst] x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            puts [format "distance %s tree %s: %d loads, nearest of %d first-level buffers at %.2f um" \
                      $level [plain [$gate getName]] [llength $loads] [llength $buffers] $nearest]
            incr trees
            continue
        }

        incr direct
        if {$span_limit eq ""} {
            fail "distance $level: [plain [$gate getName]] drives its flops directly, but $level.cfg.tcl sets no cts_gate_tree_span"
            continue
        }
        foreach inst $loads {
            lassign [location $inst] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_gate "[plain [$gate getName]] to [plain [$inst getName]]"
            }
            if {$distance > $span_limit} {
                fail [format "distance %s: %s to %s is %.2f um, over %.1f um" $level \
                          [plain [$gate getName]] [plain [$inst getName]] $distance $span_limit]
            }
        }
    }
    if {$direct == 0} {
        puts "PASS: distance $level, no gate drives its flops directly, gates with a tree: $trees"
    } else {
        set verdict [expr {$worst <= $span_limit ? "PASS" : "FAIL"}]
        puts [format "%s: distance %s, %d direct gates, largest %.2f um (%s), limit %.1f um, gates with a tree: %d" \
                  $verdict $level $direct $worst $worst_gate $span_limit $trees]
    }
}

# ----------------------------------------------------------------------------
# Gated groups from synthesis
# ----------------------------------------------------------------------------

# net_name(text): a connection as written by synthesis, without escape
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# synth_driver(net): the first cell ahead of a net of synth.v that is not a
# buffer or inverter, as root gives it in the database
proc synth_driver {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach entry [expr {[dict exists $::pins_on $net] ? [dict get $::pins_on $net] : {}}] {
            lassign $entry name pin
            set cell [dict get $::cells $name]
            set lib_pin [lindex [get_lib_pins -quiet */$cell/$pin] 0]
            if {$lib_pin eq ""} {
                stop "leaves $::level: no Liberty pin $cell/$pin for $name in synth.v"
            }
            if {[get_property $lib_pin direction] eq "output"} {
                set driver $entry
            }
        }
        if {$driver eq ""} {
            return [list port $net $inverted]
        }
        lassign $driver name pin
        set cell [dict get $::cells $name]
        if {[string match ICG* $cell]} {
            return [list gate $name $inverted]
        }
        set lib_cell [lindex [get_lib_cells */$cell] 0]
        if {![sta::LibertyCell_is_buffer $lib_cell] && ![sta::LibertyCell_is_inverter $lib_cell]} {
            return [list cell $name/$pin $inverted]
        }
        set inverted [expr {$inverted ^ [sta::LibertyCell_is_inverter $lib_cell]}]
        set net [dict get $::connections $name A]
    }
}

if {"leaves" in $parts} {
    set failures_before $failures
    set file [open $results/synth.v]
    set netlist [read $file]
    close $file

    # Connections of every cell instance, then the gates among them
    set connections [dict create]
    set cells       [dict create]
    set synth_gates [dict create]
    foreach statement [split $netlist ";"] {
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
            continue
        }
        if {$cell in {module input output inout wire assign reg}} {
            continue
        }
        set name [net_name $name]
        set pins [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}\s]+)\s*\)} $body] {
            dict set pins $pin [net_name $net]
        }
        dict set connections $name $pins
        dict set cells $name $cell
        if {[string match ICG* $cell]} {
            if {![dict exists $pins GCLK] || ![dict exists $pins CLK] || ![dict exists $pins ENA]} {
                stop "leaves $level: gate $name in synth.v has no GCLK, CLK or ENA connection"
            }
            dict set synth_gates [dict get $pins GCLK] $name
        }
    }

    # Group of each gate: every cell on its GCLK net, and the gates that
    # synthesis put behind another gate
    set groups [dict create]
    set synth_parent [dict create]
    foreach gate [dict values $synth_gates] {
        dict set groups $gate {}
    }
    dict for {name pins} $connections {
        dict for {pin net} $pins {
            if {![dict exists $synth_gates $net] || ($pin eq "GCLK" && [dict get $synth_gates $net] eq $name)} {
                continue
            }
            set gate [dict get $synth_gates $net]
            if {$pin eq "CLK" && [dict exists $groups $name]} {
                dict set synth_parent $name $gate
                continue
            }
            dict lappend groups $gate $name/$pin
        }
    }
    # Driver of each gate's enable, by the Liberty direction of the pins on
    # each net
    set pins_on [dict create]
    dict for {name pins} $connections {
        dict for {pin net} $pins {
            dict lappend pins_on $net [list $name $pin]
        }
    }
    set enables [dict create]
    dict for {net gate} $synth_gates {
        set enable [dict get $connections $gate ENA]
        dict set enables $enable [synth_driver $enable]
    }

    set members 0
    dict for {gate group} $groups {
        incr members [llength $group]
        if {[llength $group] == 0} {
            fail "leaves $level: gate $gate has no flops in synth.v"
        }
    }
    puts "leaves $level: synth.v has [dict size $groups] gates over $members clock pins"

    # ------------------------------------------------------------------------
    # Gated leaves in the final database
    # ------------------------------------------------------------------------

    set final_gates [lsort [lmap gate $gates { plain [$gate getName] }]]
    foreach gate [lsort [dict keys $groups]] {
        if {$gate ni $final_gates} {
            fail "leaves $level: gate $gate of synth.v is not in the final database"
        }
    }
    foreach gate $final_gates {
        if {![dict exists $groups $gate]} {
            fail "leaves $level: gate $gate of the final database is not in synth.v"
        }
    }

    # Root of every leaf, and of every gate's own clock and enable
    set enables_kept 0
    set roots [dict create]
    foreach iterm $leaves {
        dict set roots [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [root $iterm]
    }
    foreach gate $gates {
        set name [plain [$gate getName]]
        lassign [root [$gate findITerm CLK]] kind parent
        set expected [expr {[dict exists $synth_parent $name] ? [dict get $synth_parent $name] : ""}]
        set found    [expr {$kind eq "gate" ? $parent : ""}]
        if {$found ne $expected} {
            fail "leaves $level: gate $name is clocked behind gate '$found', synth.v puts it behind '$expected'"
        }
        if {![dict exists $groups $name]} {
            continue
        }
        set enable [dict get $enables [dict get $connections $name ENA]]
        set driver [root [$gate findITerm ENA]]
        # Layout repair may rebuild an enable's cone, so a new driver is
        # noted. The enable's function is left to the sign-off's proofs.
        if {$driver ne $enable} {
            puts "note: leaves $level: enable of gate $name comes from {$driver}, in synth.v from {$enable} (kind, driver, inverted)"
        } else {
            incr enables_kept
        }
    }

    # Each group's flops must hang on their own gate.
    set own_gate 0
    set behind  [dict create]
    dict for {gate group} $groups {
        foreach leaf $group {
            if {![dict exists $roots $leaf]} {
                fail "leaves $level: $leaf of gate $gate is not a clock pin in the final database"
                continue
            }
            lassign [dict get $roots $leaf] kind name
            dict set behind $leaf $gate
            if {$kind eq "gate" && $name eq $gate} {
                incr own_gate
            } elseif {$kind eq "gate"} {
                fail "leaves $level: $leaf of gate $gate is clocked through gate $name"
            } elseif {$kind ne "gate"} {
                fail "leaves $level: $leaf of gate $gate sits on the ungated tree (root $kind $name)"
            }
        }
    }

    # No other clock pin may hang on a gate.
    set gated 0
    dict for {leaf found} $roots {
        lassign $found kind name
        if {$kind ne "gate"} {
            continue
        }
        incr gated
        if {![dict exists $behind $leaf]} {
            fail "leaves $level: $leaf is clocked through gate $name but belongs to no gated group"
        }
    }
    set clean [expr {$failures == $failures_before && $own_gate == $members && $gated == $members}]
    puts [format "%s: leaves %s, %d of %d group clock pins on their own gate, %d gated clock pins in the final database, %d of %d enables from their synthesized driver" \
              [expr {$clean ? "PASS" : "FAIL"}] $level $own_gate $members $gated $enables_kept [dict size $groups]]
    if {!$clean && $failures == $failures_before} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Slew on the clock network
# ----------------------------------------------------------------------------

if {"slew" in $parts} {
    set failures_before $failures

    # The timer returns seconds.
    puts [format "timing %s %s %s: worst setup slack %.1f ps" $level $mode $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]

    # The tighter of the constraints' and the library's limit applies.
    set design_limit [expr {[llength $sdc_limits] ? [tcl::mathfunc::min {*}$sdc_limits] : ""}]

    # Every pin that the mode's clocks reach: buffers, inverters, gates,
    # root muxes and the clock pins of registers and tiles
    set clock_pins [lmap pin [get_pins -hierarchical *] { expr {[sta::is_clock $pin] ? $pin : [continue]} }]
    set slews [dict create]
    set held  [dict create]
    set worst ""
    set over  0
    foreach pin $clock_pins {
        set name [get_full_name $pin]

        # A branch that the mode holds constant, such as the tiles' clock in
        # func_off, carries no clock, and the timer's slew there is meaningless.
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set held $name 1
            continue
        }

        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        if {[dict exists $limits $cell/$port]} {
            set limit [dict get $limits $cell/$port]
        } elseif {[dict exists $default_limit $cell]} {
            set limit [dict get $default_limit $cell]
        } else {
            fail "slew $level $mode $corner: no Liberty limit for $name ($cell)"
            continue
        }
        if {$design_limit ne "" && $design_limit < $limit} {
            set limit $design_limit
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0} {
            fail "slew $level $mode $corner: no slew at $name"
            continue
        }
        dict set slews $name $slew
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $limit $name]
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 10} {
                puts [format "slew %s %s %s: %.1f ps over the limit of %.1f ps at %s" $level $mode $corner $slew $limit $name]
            }
        }
    }
    if {$worst eq ""} {
        stop "slew $level $mode $corner: no clock network pin was measured"
    }

    # Path of each clock port through buffers to its first cells, which at
    # the top are the root muxes
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {![get_property $source is_port]} {
                continue
            }
            set port_name [get_full_name $source]
            set bterm [$block findBTerm $port_name]
            set nets [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
            set path_pins   0
            set first_cells {}
            set port_worst  ""
            while {[llength $nets] > 0} {
                set nets [lassign $nets net]
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set name [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal] || ![dict exists $slews $name]} {
                        continue
                    }
                    incr path_pins
                    set slew [dict get $slews $name]
                    if {$port_worst eq "" || $slew > [lindex $port_worst 0]} {
                        set port_worst [list $slew $name]
                    }
                    set inst [$iterm getInst]
                    if {![is_buffer $inst]} {
                        lappend first_cells $name
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
            if {$path_pins == 0} {
                fail "slew $level $mode $corner: clock port $port_name of [get_name $clock] reaches no measured pin"
                continue
            }
            set reached [expr {[llength $first_cells] <= 4 ? [join $first_cells] : "[llength $first_cells] cell pins"}]
            puts [format "clock port %s %s %s %s (%s): %d input pins through buffers to %s, worst %.1f ps at %s" $port_name $level $mode $corner \
                      [get_name $clock] $path_pins $reached {*}$port_worst]
        }
    }

    # Each clock pin of a cell that the timer leaves off the clock network
    # would escape the limit, unless the mode holds it constant.
    set expected [dict create]
    foreach iterm $leaves {
        dict set expected [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
    }
    set clock_ports [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $clock_ports $master]} {
            dict set clock_ports $master [lmap lib_pin [get_lib_pins -quiet */$master/*] {
                expr {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input" ? [get_property $lib_pin name] : [continue]}
            }]
        }
        foreach port [dict get $clock_ports $master] {
            set iterm [$inst findITerm $port]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set expected [plain [$inst getName]]/$port 1
            }
        }
    }
    set untimed {}
    foreach name [dict keys $expected] {
        if {[dict exists $slews $name] || [dict exists $held $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set held $name 1
        } else {
            lappend untimed $name
        }
    }
    if {[llength $untimed] > 0} {
        fail "slew $level $mode $corner: [llength $untimed] clock pins of cells are off the clock network, first [lindex $untimed 0]"
    }

    lassign $worst slew limit name
    set clean [expr {$failures == $failures_before && $over == 0}]
    puts [format "%s: slew %s %s %s, %d clock pins read, %d held constant, worst %.1f ps at %s, limit %.1f ps, %d over" \
              [expr {$clean ? "PASS" : "FAIL"}] $level $mode $corner [dict size $slews] [dict size $held] $slew $name $limit $over]
    if {$over > 0} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "FAIL: clock gates $level $mode $corner, $failures failures"
    exit 1
}
puts "PASS: clock gates $level $mode $corner"
