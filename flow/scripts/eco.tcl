# Edits and repairs on the final database, and a new route of the nets that they touch
source flow/lib/backend.tcl
source flow/lib/changes.tcl
source $::env(BLOCK_DIR)/eco.tcl
# A functional ECO brings settings of its own: its edit script, and whether it may touch
# the base layers at all
set eco_metal_only 0
set eco_stage eco
if {[info exists ::env(ECO_SETTINGS)]} {
    source $::env(ECO_SETTINGS)
    set eco_stage $::env(ECO_STAGE)
}
final_settings
set started [clock seconds]
open_corner_stage final $report_corners 1

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use
set rules $platform_dir/rcx_patterns.rules
set eco_report {}
file delete $build_dir/${eco_stage}_changes.txt $build_dir/${eco_stage}_nets.txt $build_dir/${eco_stage}_route_drc.rpt

# Each corner reads the final stage's parasitics on its own, as in the sign-off's sessions.
foreach corner $report_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corners start $report_corners

proc note {text} {
    puts "eco: $text"
    lappend ::eco_report "eco: $text"
}

# Worst setup and hold slack over the corners, and pins over a slew, load or fanout limit
proc timing_summary {} {
    dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc describe {summary} {
    format "setup %+.1f ps, hold %+.1f ps, %d slew/cap violations, %d fanout violations" \
        [dict get $summary setup] [dict get $summary hold] \
        [expr {[dict get $summary slew] + [dict get $summary cap]}] [dict get $summary fanout]
}

# Anything below zero slack, or over a limit, is repaired. An edit script comes first,
# and the repairs then judge the database that it leaves.
proc failing {summary} {
    dict create setup [expr {[dict get $summary setup] < 0}] hold [expr {[dict get $summary hold] < 0}] \
        limits [expr {[dict get $summary slew] + [dict get $summary cap] + [dict get $summary fanout] > 0}]
}

proc count_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Nets whose wires come within margin (um) of the pins of the named nets: each one's
# wire is detached and its shapes stand in as special wires, which the router keeps.
proc hold_wires {names margin} {
    set grow [microns $margin]
    set boxes {}
    foreach name $names {
        set net [[block] findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {![llength $xs]} continue
        lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
    }
    set skip [dict create]
    foreach name $names {
        dict set skip $name 1
    }
    set held {}
    set shape [odb::new_dbShape]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bbox [$wire getBBox]
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMin] <= $x1 && [$bbox xMax] >= $x0 && [$bbox yMin] <= $y1 && [$bbox yMax] >= $y0} {
                set near 1
                break
            }
        }
        if {!$near} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::new_dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::delete_dbWireShapeItr $shapes
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    odb::delete_dbShape $shape
    return $held
}

proc release_wires {held} {
    foreach item $held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_attach $wire $net
    }
}

set before [timing_summary]
note "before: [describe $before]"
foreach corner $report_corners {
    note [format "%s before: setup %+.1f ps, hold %+.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

set failing [failing $before]
if {$eco_edit_script eq "" && ![tcl::mathop::+ {*}[dict values $failing]]} {
    note "nothing to fix: [describe $before]"
} else {
    # Fillers come out for the edit and go back after the route. A metal-only ECO keeps
    # them, and every other cell, where they are.
    if {!$eco_metal_only} {
        remove_fillers
    }
    set cells_before [cell_state]
    set pins_before [net_pins]
    global_route -start_incremental

    # Edit script
    if {$eco_edit_script ne ""} {
        note "edit script $eco_edit_script"
        source $eco_edit_script
        set edited [timing_summary]
        note "after the edit: [describe $edited]"
        set failing [failing $edited]
    }

    # Repairs
    # Cells are not moved for timing, since each moved cell costs its nets a new route.
    # A metal-only ECO repairs nothing: any cell added, resized or moved stops it.
    if {$eco_metal_only} {
        set failing [dict create limits 0 setup 0 hold 0]
        set changes [cell_changes $cells_before [cell_state]]
        set changed [concat [touched_cells $changes] [dict get $changes removed]]
        if {[llength $changed]} {
            error "eco: a metal-only edit changed [llength $changed] cells, such as [lrange $changed 0 4]"
        }
    }
    if {[dict get $failing limits]} {
        repair_design_every_mode {read_tree_constraints 1}
    }
    set held_cells [hold_cells]
    if {[dict get $failing setup]} {
        repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves
    }
    if {[dict get $failing hold]} {
        repair_timing -hold -hold_margin $route_hold_margin -skip_cell_moves
    }
    release_cells $held_cells

    # Legalize the touched cells alone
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
    if {!$eco_metal_only} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    set changes [cell_changes $cells_before [cell_state]]
    set strays {}
    foreach name [dict get $changes moved] {
        if {![dict exists $touched $name]} {
            lappend strays $name
        }
    }
    if {[llength $strays]} {
        error "eco: [llength $strays] locked cells moved, such as [lrange $strays 0 4]"
    }
    note [format "changed %d cells: %d added, %d resized, %d moved, %d removed" \
        [llength [concat [touched_cells $changes] [dict get $changes removed]]] \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
    set handle [open $build_dir/${eco_stage}_changes.txt w]
    foreach kind {added resized moved removed} {
        foreach name [dict get $changes $kind] {
            if {$kind eq "removed"} {
                set master [lindex [dict get $cells_before $name] 0]
            } else {
                set master [[[[block] findInst $name] getMaster] getName]
            }
            puts $handle "$kind $name $master"
        }
    }
    close $handle

    # Incremental route
    set reroute [touched_nets $pins_before $changes]
    note "[llength $reroute] nets routed again"
    set handle [open $build_dir/${eco_stage}_nets.txt w]
    puts $handle [join $reroute \n]
    close $handle
    destroy_wires $reroute
    global_route -end_incremental

    # A metal-only ECO holds the wires of every other net near the ones that it routes
    # again: the router moves sound wires to make way, so those nets turn special for the
    # route, with their shapes as special wires, and get their own wires back after it.
    set held {}
    if {$eco_metal_only} {
        set held [hold_wires $reroute $eco_hold_margin]
        note "[llength $held] nearby nets held as special wires during the route"
    }

    # The router can stop on a pin that it finds no way into, on a net that the ECO did
    # not touch. The wires of the nets whose pins its error names are destroyed, and it
    # runs once more.
    if {[llength $reroute]} {
        if {[catch {detailed_route -output_drc $build_dir/${eco_stage}_route_drc.rpt -verbose 1} message]} {
            set stuck {}
            foreach word [regexp -all -inline {[^\s:,'"()]+/[^\s:,'"()]+} $message] {
                set iterm [[block] findITerm $word]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend stuck [[$iterm getNet] getName]
                }
            }
            if {![llength $stuck]} {
                error $message
            }
            note "router stopped at [llength $stuck] pins, whose nets were routed again"
            global_route -start_incremental
            destroy_wires $stuck
            global_route -end_incremental
            detailed_route -output_drc $build_dir/${eco_stage}_route_drc.rpt -verbose 1
        }
        note "router violations after the incremental route: [count_violations $build_dir/${eco_stage}_route_drc.rpt]"
    }
    release_wires $held

    # Filler
    if {$eco_metal_only} {
        set fill_masters {}
    }
    set fill_cells {}
    foreach vt $vt_order {
        foreach master $fill_masters {
            lappend fill_cells $master[vt_suffix $vt]
        }
    }
    if {[llength $fill_cells]} {
        filler_placement $fill_cells
    }
    global_connect
    check_placement
}

# Checks
if {[info exists upper_layer_resistance]} {
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
foreach net [list $supply_net $ground_net {*}[expr {[info exists partition_supply] ? $partition_supply : ""}]] {
    check_power_grid -net $net
}
detailed_route -check_only -output_drc $build_dir/${eco_stage}_drc.rpt
note "router violations in the final check: [count_violations $build_dir/${eco_stage}_drc.rpt]"
note "antenna violations: [check_antennas]"

# The database and DEF go out before extraction, which drops the router's patches.
save_stage $eco_stage
write_verilog $build_dir/$eco_stage.v

# Extracted timing
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$eco_stage.spef
foreach corner $report_corners {
    read_spef -corner $corner $build_dir/$eco_stage.spef
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/${eco_stage}_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/${eco_stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${eco_stage}_limits.txt
report_corners $eco_stage $report_corners

set after [timing_summary]
foreach corner $report_corners {
    note [format "%s after: setup %+.1f ps, hold %+.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
note "after: [describe $after]"
if {[tcl::mathop::+ {*}[dict values [failing $after]]]} {
    note "not closed: [describe $after]"
}
# A metal-only ECO repairs nothing, so it stops where it ends below the margins that its
# settings name (eco_setup_goal, eco_hold_goal, in ps); its outputs stay for a look.
if {$eco_metal_only && [info exists eco_setup_goal]} {
    set short {}
    if {[dict get $after setup] < $eco_setup_goal} {
        lappend short [format "setup %+.1f ps under %+.1f ps" [dict get $after setup] $eco_setup_goal]
    }
    if {[dict get $after hold] < $eco_hold_goal} {
        lappend short [format "hold %+.1f ps under %+.1f ps" [dict get $after hold] $eco_hold_goal]
    }
    if {[llength $short]} {
        set handle [open $build_dir/${eco_stage}_report.txt w]
        puts $handle [join $eco_report \n]
        close $handle
        error "eco: [join $short {, }]"
    }
}
note "run time [expr {[clock seconds] - $started}] s"

set handle [open $build_dir/${eco_stage}_report.txt w]
puts $handle [join $eco_report \n]
close $handle
