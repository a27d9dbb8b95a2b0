# Steps shared by the stages from the clock tree on: several corners, propagated clocks
source flow/lib/flow.tcl
source tools/layout_hooks.tcl
source $::env(BLOCK_DIR)/clock.tcl

# Every corner reads every flavour; the fakerams' one typical view serves them all, and a
# hardened level below has a model of its own for each corner. A mixed corner, named
# CELLS_BELOW such as SS_FF, takes the level's own cells at the first corner and the
# hardened levels below at the second, as the project's mixed-corner flat timing does.
proc corner_parts {corner} {
    set parts [split $corner _]
    list [lindex $parts 0] [lindex $parts end]
}

proc read_corner_views {corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach vt $::vt_order {
        read_lef [cell_lef $vt]
    }
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }
    foreach corner $corners {
        lassign [corner_parts $corner] cell_corner below_corner
        foreach vt $::vt_order {
            foreach lib [cell_libs $vt $cell_corner] {
                read_liberty -corner $corner $lib
            }
        }
        foreach macro $::macros {
            read_liberty -corner $corner [macro_lib $macro $below_corner]
        }
    }
}

# The port budgets follow the tree once clock_tree_built is set, so the constraints are
# read again after the tree is built. The platform's clock wire estimate is replaced
# by the tree's own layer.
proc read_tree_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # The partitions run from a rail of their own, whose clock can come up to the
    # boundary skew late or early against the top's. Paths into a partition are repaired
    # with that much more hold uncertainty at its clock pin, and paths out of it with a
    # minimum delay of that much, which the sign-off does not ask for (review case S1).
    # Where the mixed corners are timed (final_settings), the skew is only an allowance
    # for the partition's timing model against flat timing.
    if {[info exists ::boundary_hold_skew]} {
        foreach inst [instances_of $::partition] {
            set clock_pin [get_pins [$inst getName]/$::clock_macro_pin]
            set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::boundary_hold_skew}] $clock_pin
            set_min_delay $::boundary_hold_skew -from $clock_pin
        }
    }
}

proc open_corner_stage {stage corners tree_built} {
    read_corner_views $corners
    read_db $::build_dir/$stage.odb
    read_tree_constraints $tree_built
}

# The final stage and the ECO may time more corners than the tree and the routing
# (report_corners), with a boundary allowance of their own (final_boundary_hold_skew in
# the level's eco.tcl).
proc final_settings {} {
    if {[info exists ::final_boundary_hold_skew]} {
        set ::boundary_hold_skew $::final_boundary_hold_skew
    }
}

# Instances named after a port bit (scan_out[0]_scan_buffer) lose the brackets, which
# the timer would read as a bus index when it matches the SPEF, and leave the net
# without parasitics.
proc plain_instance_names {} {
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[regexp {(^|[^\\])[][]} $name]} {
            $inst rename [string map {[ _ ] {}} $name]
        }
    }
}

# Clock pins of the named macros, taken off their net, as a list of {inst pin}
proc detach_clock_pins {masters pin} {
    set detached {}
    foreach inst [instances_of $masters] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        lappend detached [list $inst $pin]
    }
    return $detached
}

# Each detached pin gets a buffer of its own beside it, driven from the net above the
# nearest leaf buffer of the register tree. A fakeram clock pin loads as much as fifty
# flops, so it would slow a shared leaf net.
proc hang_on_register_tree {detached} {
    set leaves {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getInst] findITerm SI] ne "NULL"} {
                incr sinks
            }
        }
        if {$sinks && $driver ne "" && [[$driver getMaster] getName] ne $::clock_root_buffer} {
            lappend leaves [list $driver {*}[centre_of $driver]]
        }
    }
    set count 0
    foreach item $detached {
        lassign $item inst pin
        set iterm [$inst findITerm $pin]
        lassign [centre_of $inst $iterm] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf driver leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set master [[$best getMaster] getName]
        set input ""
        foreach leaf_iterm [$best getITerms] {
            if {[$leaf_iterm isInputSignal]} {
                set input [$leaf_iterm getNet]
            }
        }
        $iterm connect $input

        # Just outside the macro, on the side that the pin faces
        set macro_box [$inst getBBox]
        set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
        set location [list [expr {($x / double([[block] getDbUnitsPerMicron])) + 3.0 * $side}] \
            [expr {$y / double([[block] getDbUnitsPerMicron])}]]
        set pin_name "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] -location $location \
            -buffer_name macro_clock_buffer_$count -net_name macro_clock_net_$count
        puts [format "clock: %s/%s on its own %s, from %s" [$inst getName] $pin $master [$input getName]]
        incr count
    }
}

# Centre of an instance, or of one of its pins, in dbu
proc centre_of {inst {iterm ""}} {
    set box [expr {$iterm eq "" ? [$inst getBBox] : [$iterm getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_area {} {
    set area 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / double([[block] getDbUnitsPerMicron]) ** 2}
}

# One line a corner for the stage's log: setup and hold, worst and total
proc report_corners {stage corners} {
    puts [format "stage %s: %d instances, cell area %.1f um2" $stage [llength [[block] getInsts]] [cell_area]]
    foreach corner $corners {
        puts [format "stage %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Latency and skew at one corner, macros' clock pins included, for the stage's log
proc report_tree {stage corner file} {
    with_output_to_variable latency {report_clock_latency -corner $corner}
    with_output_to_variable skew {report_clock_skew -corner $corner}
    set text "$latency$skew"
    set handle [open $file a]
    puts $handle "$stage $corner\n$text"
    close $handle
    foreach section [lrange [split [string map {"Clock " \x01} $latency] \x01] 1 end] {
        set clock [lindex $section 0]
        if {[regexp {([\d.-]+)\s+([\d.-]+) latency\s+([\d.-]+) skew} $section -> early late spread]} {
            puts "stage $stage $corner: $clock latency $early to $late ps, spread $spread ps"
        }
    }
}

# Hold at the input pins of the named macros is padded at each pin, a buffer for every
# step of missing slack, ahead of timing repair. Repair would otherwise put its hold
# buffers on logic that the pin shares with other paths and slow those as well.
proc pad_hold_at_pins {masters margin buffer step} {
    set padded 0
    foreach inst [instances_of $masters] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq $::clock_macro_pin} continue
            set pin [get_pins "[$inst getName]/$mterm"]
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= $margin} continue
            set count [expr {int(ceil(($margin - $slack) / $step))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_pad -net_name hold_pad
            }
            incr padded $count
        }
    }
    puts "hold: $padded buffers at the input pins of $masters"
}
