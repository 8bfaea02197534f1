# ============================================================================
# scan_swap.tcl    Plain flops replaced by scan flops
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the netlist has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN maps onto SDFHxN of the same Vt. SDFH has QN only, like the
# plain flop, so the function keeps its polarity and the chains invert.
# Flops with an asynchronous reset have no scan twin and stay as they are.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            incr kept
        }
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    # swapMaster refuses masters with more pins, so the scan flop is a new
    # instance that takes over the nets and the name.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_flop   [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Shift must
# clock every flop, so their SE pins join scan_en. A gate that the RTL
# instantiates keeps the test control that the RTL gives it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set tie_net  [$test_pin getNet]
    if {$tie_net eq "NULL"} {
        continue
    }
    set tied 0
    foreach pin [$tie_net getITerms] {
        if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates
}

global_connect
puts "scan_swap: $swapped flops swapped, $kept sequential cells kept, $gates clock gates on scan_en"

write_db $results/3_scan_swap.odb
