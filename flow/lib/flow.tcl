# Common steps of the layout stages; make passes BLOCK, BLOCK_DIR and BUILD_DIR
source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)

proc read_views {corner} {
    read_lef $::tech_lef
    foreach vt $::vt_order {
        read_lef [cell_lef $vt]
    }
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }
    foreach vt $::vt_order {
        foreach lib [cell_libs $vt $corner] {
            read_liberty $lib
        }
    }
    foreach macro $::macros {
        read_liberty [macro_lib $macro $corner]
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
}

# repair_design with the constants of case analysis lifted from the ports that a level
# names in slew_case_ports: a net held constant has no slew in the timer, so the repair
# would leave its wire alone, yet it switches between modes. The script in reload reads
# the constraints again afterwards.
proc repair_design_every_mode {reload args} {
    if {[info exists ::slew_case_ports]} {
        unset_case_analysis [get_ports $::slew_case_ports]
    }
    repair_design {*}$args
    if {[info exists ::slew_case_ports]} {
        uplevel #0 $reload
    }
}

# The netlist of synthesis, for the first stage
proc open_netlist {} {
    read_views SS
    read_verilog $::build_dir/synth.v
    link_design $::design
    read_constraints
}

proc open_stage {stage} {
    read_views SS
    read_db $::build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

# Instances of the named masters, sorted by name
proc instances_of {masters} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [lmap inst $found {$inst getName}]] {
        lappend sorted [[block] findInst $name]
    }
    return $sorted
}

# Setup slack and totals at the slow corner, one line for the stage's log
proc report_stage {stage} {
    set area 0
    set unplaced 0
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set area [expr {$area / double([[block] getDbUnitsPerMicron]) ** 2}]
    set line [format "stage %s: %d instances, cell area %.1f um2" $stage [llength [[block] getInsts]] $area]
    if {$unplaced} {
        puts "$line, $unplaced not placed yet"
    } else {
        puts [format "%s, WNS %.1f ps, TNS %.1f ps" $line [sta::worst_slack -max] [sta::total_negative_slack -max]]
    }
}

# Cells that timing repair must keep as they are (repair_held_cells of the block's
# settings), held for one repair and released after it, so later stages may size them
proc hold_cells {} {
    set held {}
    if {![info exists ::repair_held_cells]} {
        return $held
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::repair_held_cells {
            if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
                break
            }
        }
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
