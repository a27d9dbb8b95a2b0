# Filler, checks, the final database and DEF, then timing on extracted wires
source flow/lib/backend.tcl
source flow/lib/changes.tcl
source $::env(BLOCK_DIR)/eco.tcl
final_settings
open_corner_stage route $report_corners 1
set rules $platform_dir/rcx_patterns.rules
if {[info exists repair_area_per_period]} {
    value_period_over_area $repair_area_per_period
}

# Hold on extracted wires at the report corners, for the corners that the routing's
# repair does not time. Ports that the flow's constraints hold constant only to pick the
# mode (final_free_ports) are let free for it, with their own paths false for setup:
# scan_en at 0 shuts the paths that only shift opens, such as the top's chains into the
# partitions' scan inputs through their AND gates. Left free, it keeps the data pins'
# checks as well, so that no hold cell takes a functional path's setup; held at 1
# instead, the repair delayed functional paths, and so did shift's own constraints at
# their 10 ns. The port's own paths keep their hold check, from the minimum input delay
# that the constraints give them, since sign-off times scan_en into the scan pins of
# registers beside its pin short of hold in shift otherwise.
if {[info exists final_hold_rounds]} {
    foreach port $final_free_ports {
        unset_case_analysis [get_ports $port]
        set_false_path -setup -from [get_ports $port]
    }
    set held_cells [hold_cells]
    repair_on_extracted_wires $final_hold_rounds $final_setup_margin $route_hold_margin $rules
    release_cells $held_cells
    report_corners final-hold $report_corners
    read_tree_constraints 1
}

# Hold that the repair left under its margin at the inputs of the named macros, padded on
# each hold path's own branch, where setup has slack to spare (pad_hold_on_branches), on
# freshly extracted wires, with a new route of what changed
if {[info exists final_branch_hold_masters]} {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/final_branch.spef
    foreach corner $report_corners {
        read_spef -corner $corner $build_dir/final_branch.spef
    }
    set cells_before [cell_state]
    set pins_before [net_pins]
    global_route -start_incremental
    set padded [pad_hold_on_branches $final_branch_hold_masters $final_branch_hold_margin \
        $final_branch_hold_keep $final_branch_hold_cost $final_branch_hold_buffer]
    set rerouted [route_cell_changes $cells_before $pins_before $build_dir/final_branch_route_drc.rpt]
    puts "final: [llength $padded] branch pads, [llength $rerouted] nets routed again"
    file delete $build_dir/final_branch.spef
}

# Buffers that hold repair left on paths that ended under the setup aim, in the slower
# flavour, take the faster one where their hold keeps its margin (speed_hold_buffers),
# on freshly extracted wires. The footprint is the same, so no wire changes.
if {[info exists final_speed_aim]} {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/final_speed.spef
    foreach corner $report_corners {
        read_spef -corner $corner $build_dir/final_speed.spef
    }
    speed_hold_buffers $final_speed_aim $route_hold_margin $final_speed_from $final_speed_to
    file delete $build_dir/final_speed.spef
}

# Pins of the named macros still short of the routing's hold margin: the cells on their
# hold paths take the slower flavour of the same footprint where setup keeps the pads'
# margin (slow_hold_paths). No wire changes.
if {[info exists final_slow_masters]} {
    slow_hold_paths $final_slow_masters $route_hold_margin $final_branch_hold_keep \
        $final_slow_from $final_slow_to
}

# Gate names
# The UPF names every clamp gate, and timing repair may rebuild one as a cell of its own
# name. A gate whose name is gone is found again as the one AND2 behind the net at its
# data input, through buffers, and takes its name back.
if {[info exists renamed_gates]} {
    lassign $renamed_gates net_pattern name_format
    set renamed 0
    foreach net [[block] getNets] {
        set net_name [string map {\\ ""} [$net getName]]
        if {![regexp "^$net_pattern\$" $net_name -> index bit]} continue
        set name [format $name_format $index $bit]
        if {[[block] findInst $name] ne "NULL"} continue
        set gates {}
        set front [list $net]
        while {[llength $front]} {
            set front [lassign $front driven]
            foreach load [$driven getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend front [$pin getNet]
                        }
                    }
                } elseif {[string match AND2x* $master]} {
                    lappend gates $inst
                }
            }
        }
        if {[llength $gates] != 1} {
            set seen {}
            foreach load [$net getITerms] {
                lappend seen "[[$load getInst] getName]/[[$load getMTerm] getName] ([[[$load getInst] getMaster] getName])"
            }
            error "final: [llength $gates] AND2 cells behind $net_name, where $name was; the net reaches [join $seen {, }]"
        }
        set gate [lindex $gates 0]
        puts "final: [$gate getName] named $name again"
        $gate rename [string map {\[ \\[ \] \\]} $name]
        incr renamed
    }
    puts "final: $renamed gates named again"
}

# Filler
set fill_cells {}
foreach vt $vt_order {
    foreach master $fill_masters {
        lappend fill_cells $master[vt_suffix $vt]
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Checks
if {[info exists upper_layer_resistance]} {
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
foreach net [list $supply_net $ground_net {*}[expr {[info exists partition_supply] ? $partition_supply : ""}]] {
    check_power_grid -net $net
}
detailed_route -check_only -output_drc $build_dir/final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v

# Extracted timing
# Each corner reads the parasitics on its own, as in the sign-off's sessions.
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.spef
foreach corner $report_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $build_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.txt
report_corners extracted $report_corners
file delete $build_dir/final_tree.txt
foreach corner $report_corners {
    report_tree extracted $corner $build_dir/final_tree.txt
}
