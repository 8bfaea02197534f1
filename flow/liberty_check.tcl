# ============================================================================
# liberty_check.tcl    Flat port arcs of the top at one corner
# ============================================================================

# The timing view was written without input drivers. The slews step keeps
# the slew that each driver of the constraints gives at its input, and the
# arcs step times the ports from those slews with no driver.
set step     $::env(STEP)
if {$step ni {slews arcs}} {
    puts "FAIL: STEP must be slews or arcs"
    exit 1
}
set corner   $::env(CORNER)
set mode     $::env(MODE)
set sdc      $::env(SDC)
set tile     $::env(TILE_RESULTS)
set top      $::env(TOP_RESULTS)
set slews    $::env(SLEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach {group stamp suffix} {
        SEQ    220123 lib
        INVBUF 220122 lib.gz
        SIMPLE 211120 lib.gz
        AO     211120 lib.gz
        OA     211120 lib.gz
    } {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}
    }
}

read_verilog $tile/final.v
read_verilog $top/final.v
link_design ssr_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$step eq "arcs"} {
    set ::no_drivers 1
}

# The view's clock to output arcs carry no derate, because the timer of the
# level above scales them by its own cell derates. The global cell derates
# that the constraints set are therefore recorded as they are read.
set cell_derates {}
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
    if {[llength $args] == 3 && [lindex $args 2] eq "-cell_delay"} {
        dict set ::cell_derates [string trimleft [lindex $args 0] -] [lindex $args 1]
    }
    sdc_timing_derate {*}$args
}
read_sdc $sdc
rename set_timing_derate {}
rename sdc_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

read_spef $top/final.spef
for {set row 0} {$row < 8} {incr row} {
    read_spef -path u_tile$row $tile/final.spef
}

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------

if {$step eq "slews"} {
    set out [open $slews w]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                set slew [get_property $port slew_${side}_$rf]
                puts $out "set_input_transition -$rf -$side $slew \[get_ports {$name}\]"
            }
        }
    }
    close $out
    puts "slews of [llength [all_inputs]] inputs written"
    exit 0
}

source $slews

# The asynchronous inputs carry a bound to their synchronizers in place of
# a clocked check. The timing view gives them setup arcs all the same, so
# each is launched here at its pin by the clock of its synchronizer. Their
# hold stays false.
set async_inputs {rail_pgood clk_core core_rst_n clk_core cfg_rst_n clk_cfg}
foreach {name clock} $async_inputs {
    unset_path_exceptions -setup -from [get_ports $name]
    set_input_delay 0 -clock $clock [get_ports $name]
}

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}
set clock_slews {}
foreach {clock port} $clock_ports {
    foreach side {max min} {
        dict set clock_slews $clock $side [get_property [get_ports $port] slew_${side}_rise]
    }
}

set out [open $::env(ARCS) w]
puts $out "# flat arcs of ssr_top, $mode at $corner, in ps and fF"
dict for {side factor} $cell_derates {
    puts $out "derate\t$side\t$factor"
}
foreach port [concat [all_inputs] [all_outputs]] {
    puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}
set arcs 0

# ----------------------------------------------------------------------------
# Inputs to their first registers
# ----------------------------------------------------------------------------

# Setup counts from the capture clock's early arrival and hold from its
# late one, and each check table is read at that arrival's clock slew.
set data_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact [dict values $clock_ports] [get_full_name $port]] < 0} {
        lappend data_inputs $port
    }
}

foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach {side kind clock_side} {max setup min min hold max} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                set points [get_property $end points]
                set start [get_property [lindex $points 0] arrival]
                set data [expr {[get_property [lindex $points end] arrival] - $start}]
                set data_slew [get_property $port slew_${side}_$rf]
                if {[$end is_check]} {
                    set clock [get_name [$end target_clk]]
                    set latency [expr {[$end target_clk_delay] * 1e12}]
                    set margin [expr {[$end margin] * 1e12}]
                    set value [expr {$kind eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
                    puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $kind $name \
                        [dict get $clock_ports $clock] $rf [dict get $clock_slews $clock $clock_side] \
                        $data_slew $value [get_full_name [$end pin]] $side]
                } elseif {[$end is_output_delay] && $side eq "max"} {
                    set load [expr {[sta::port_ext_pin_cap [get_ports [get_full_name [$end pin]]] max] * 1e15}]
                    puts $out [format "through\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" [get_full_name [$end pin]] \
                        $name [$end end_transition] $data_slew $load $data $name $side]
                } elseif {![$end is_output_delay]} {
                    puts $out "other\t$name\t$rf $side path to [get_full_name [$end pin]] is not a register check"
                }
                incr arcs
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Last registers to outputs
# ----------------------------------------------------------------------------

# Every launch edge is at time zero, so the data arrival is the clock to
# output time from the clock port. A later edge would show in the
# comparison as a whole period.
foreach {clock port} $clock_ports {
    foreach rf {rise fall} {
        foreach {side kind} {max late min early} {
            set ends [find_timing_paths -from [get_clocks $clock] -${rf}_to [all_outputs] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                set points [get_property $end points]
                set first [get_full_name [get_property [lindex $points 0] pin]]
                if {[string first / $first] < 0} {
                    continue
                }
                set load [expr {[sta::port_ext_pin_cap [get_ports [get_full_name [$end pin]]] $side] * 1e15}]
                puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $kind [get_full_name [$end pin]] \
                    $port $rf [dict get $clock_slews $clock $side] $load \
                    [expr {[$end data_arrival_time] * 1e12}] \
                    $first $side]
                incr arcs
            }
        }
    }
}

puts $out "end\t$arcs"
close $out
puts "flat arcs of $mode at $corner: $arcs"
