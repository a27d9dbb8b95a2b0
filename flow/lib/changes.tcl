# Changes of a routed database, shared by the final stage and the ECO: cell and net
# states before and after, a new route of what changed, and hold padding on a path's own
# branch

# Master, place and orientation of every cell
proc cell_state {} {
    set state {}
    foreach inst [[block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Pins of every signal and clock net
proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Cells added, resized, moved and removed between two states
proc cell_changes {before after} {
    set changes [dict create added {} resized {} moved {} removed {}]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            dict lappend changes resized $name
        } elseif {[dict get $before $name] ne $state} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc touched_cells {changes} {
    concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]
}

# Nets whose pins changed, and every net of a cell that is new, resized or moved
proc touched_nets {pins_before changes} {
    set nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach name [touched_cells $changes] {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

proc destroy_wires {nets} {
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Cells that a change added, resized or moved are legalized with every other cell held
# where it stands, then the wires of every net whose pins changed, and of every net of a
# touched cell, are destroyed and routed again. Expects global_route -start_incremental
# before the change. Returns the nets routed again; stops if a held cell moved.
proc route_cell_changes {cells_before pins_before drc_report} {
    set touched [dict create]
    foreach name [touched_cells [cell_changes $cells_before [cell_state]]] {
        dict set touched $name 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect
    set changes [cell_changes $cells_before [cell_state]]
    foreach name [dict get $changes moved] {
        if {![dict exists $touched $name]} {
            error "route_cell_changes: held cell $name moved"
        }
    }
    set reroute [touched_nets $pins_before $changes]
    destroy_wires $reroute
    global_route -end_incremental
    if {[llength $reroute]} {
        detailed_route -output_drc $drc_report -verbose 1
    }
    return $reroute
}

# Hold at the input pins of the named macros that timing repair left under the margin.
# Repair pads hold on the net that drives an end, and pads nothing where that net has no
# setup slack to spare. Here the padding goes back along the end's worst hold path, over
# every corner, to the input pins whose setup slack is at least KEEP plus COST, a pad
# buffer's delay at the slow corner with its wire, nearest the end first. A buffer goes
# in before such a pin, and is taken out again if the pin is then timed under KEEP (the
# new nets without parasitics until the next extraction), and the next pin back is
# tried. An end gets up to LIMIT buffers, each timed before the next. Returns the pins
# padded, a pin once for each buffer.
proc pad_hold_on_branches {masters margin keep cost buffer {limit 4}} {
    set padded {}
    set serial 0
    foreach inst [instances_of $masters] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq $::clock_macro_pin} continue
            set end [get_pins "[$inst getName]/$mterm"]
            for {set count 0} {$count < $limit} {incr count} {
                set slack [get_property $end slack_min]
                if {$slack eq "INF" || $slack >= $margin} break
                set path_end [lindex [find_timing_paths -path_delay min -to $end] 0]
                set done 0
                foreach pin [[$path_end path] pins] {
                    set name [get_full_name $pin]
                    if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} continue
                    set before [get_property $pin slack_max]
                    if {$before < $keep + $cost} continue
                    set buffer_name hold_branch_[incr serial]
                    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $buffer_name -net_name $buffer_name
                    set after [get_property [get_pins $name] slack_max]
                    if {$after < $keep} {
                        puts [format "hold: a pad before %s would leave %+.1f ps of setup, taken out" $name $after]
                        # remove_buffers with no cell would take out every buffer
                        if {[[block] findInst $buffer_name] eq "NULL"} {
                            error "hold: pad $buffer_name not found"
                        }
                        remove_buffers $buffer_name
                        if {[[block] findInst $buffer_name] ne "NULL"} {
                            error "hold: pad $buffer_name not taken out"
                        }
                        continue
                    }
                    puts [format "hold: %s at %+.1f ps, padded before %s (setup %+.1f ps, then %+.1f ps)" \
                        [get_full_name $end] $slack $name $before $after]
                    lappend padded $name
                    set done 1
                    break
                }
                if {!$done} {
                    puts "hold: no pin on the hold path to $mterm of [$inst getName] keeps $keep ps of setup with a pad"
                    break
                }
            }
        }
    }
    puts "hold: [llength $padded] buffers on the hold paths' own branches into $masters"
    return $padded
}

# Hold buffers in the slower flavour that stand on paths under the setup aim AIM take
# the faster flavour of the same footprint, which needs no new route, as long as hold at
# their outputs keeps MARGIN; a swap that breaks it is taken back. SLOW and FAST are the
# flavours' suffixes of the cell names. Returns the cells swapped.
proc speed_hold_buffers {aim margin slow fast {passes 20}} {
    set swapped {}
    set tried [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max $aim] {
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name $pin]
                set cell [file dirname $name]
                if {[string first / $name] < 0 || [dict exists $tried $cell]} continue
                set inst [[block] findInst $cell]
                if {$inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] || ![string match *$slow $master]} continue
                dict set tried $cell 1
                set faster [string range $master 0 end-[string length $slow]]$fast
                replace_cell $cell $faster
                if {[get_property [get_pins $name] slack_min] < $margin} {
                    replace_cell $cell $master
                    continue
                }
                puts [format "setup: %s from %s to %s, setup %+.1f ps, hold %+.1f ps" $cell $master \
                    $faster [get_property [get_pins $name] slack_max] [get_property [get_pins $name] slack_min]]
                lappend swapped $cell
                incr changed
            }
        }
        if {!$changed} break
    }
    puts "setup: [llength $swapped] buffers on paths under $aim ps in the faster flavour"
    return $swapped
}

# Hold at the input pins of the named macros still under MARGIN: cells on the pin's
# worst hold path, nearest the pin first, move from the faster flavour FAST to the
# slower SLOW of the same footprint, which needs no new route, where the cell's output
# keeps KEEP of setup slack and the pin's hold gains; any other swap is taken back.
# Returns the cells swapped.
proc slow_hold_paths {masters margin keep fast slow {limit 6}} {
    set swapped {}
    foreach inst [instances_of $masters] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq $::clock_macro_pin} continue
            set end [get_pins "[$inst getName]/$mterm"]
            set tried [dict create]
            for {set count 0} {$count < $limit} {incr count} {
                set slack [get_property $end slack_min]
                if {$slack eq "INF" || $slack >= $margin} break
                set path_end [lindex [find_timing_paths -path_delay min -to $end] 0]
                set done 0
                foreach pin [[$path_end path] pins] {
                    if {[get_property $pin direction] ne "output"} continue
                    set name [get_full_name $pin]
                    if {[string first / $name] < 0} continue
                    set cell [file dirname $name]
                    if {[dict exists $tried $cell]} continue
                    dict set tried $cell 1
                    set cell_inst [[block] findInst $cell]
                    if {$cell_inst eq "NULL"} continue
                    set master [[$cell_inst getMaster] getName]
                    if {![string match *$fast $master]} continue
                    set slower [string range $master 0 end-[string length $fast]]$slow
                    replace_cell $cell $slower
                    set gained [get_property $end slack_min]
                    if {[get_property [get_pins $name] slack_max] < $keep || $gained <= $slack} {
                        replace_cell $cell $master
                        continue
                    }
                    puts [format "hold: %s from %+.1f to %+.1f ps, %s from %s to %s (setup %+.1f ps)" \
                        [get_full_name $end] $slack $gained $cell $master $slower \
                        [get_property [get_pins $name] slack_max]]
                    lappend swapped $cell
                    set done 1
                    break
                }
                if {!$done} break
            }
        }
    }
    puts "hold: [llength $swapped] cells into $masters in the slower flavour"
    return $swapped
}
