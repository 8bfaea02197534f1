# ============================================================================
# regions_ssr_top.tcl    New cells join the fence that holds them
# ============================================================================

# Placement, repair and the tree builder put some new cells in their
# driver's group, wherever they stand, and others in none. Legalization
# would then drag a cell to its group's fence or out of every fence, so each
# cell not named in existing takes the group of the fence that holds it, or
# none.
proc join_fences {block existing} {
    set fences {}
    foreach group [$block getGroups] {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set joined 0
    set free 0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set home NULL
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set home $group
            }
        }
        if {$home ne "NULL"} {
            $home addInst $inst
            incr joined
        } else {
            incr free
        }
    }
    puts "regions: $joined new cells joined their fences, $free stay outside"
}

proc instance_names {block} {
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# The tree builder keeps its buffers out of every fence, so a fenced block's
# clock leaves would enter it through the spine. A new cell whose loads all
# belong to one group joins it, and legalization then moves it inside. The
# pass repeats so that a buffer above joined leaves can follow them.
proc join_load_fences {block existing} {
    set joined 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set groups {}
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        set group [[$load getInst] getGroup]
                        lappend groups [expr {$group eq "NULL" ? "none" : $group}]
                        incr loads
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend groups none
                }
            }
            set groups [lsort -unique $groups]
            if {$loads && [llength $groups] == 1 && $groups ne "none"} {
                $groups addInst $inst
                incr moved
            }
        }
        incr joined $moved
        if {!$moved} {
            break
        }
    }
    puts "regions: $joined new cells joined the fence of their loads"
}
