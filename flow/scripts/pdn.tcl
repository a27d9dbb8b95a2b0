# Power grid: rails, straps and the macros' connections
source flow/lib/flow.tcl
open_stage floorplan

# A parent level runs its partitions from a supply of their own, so their rule comes first
# and keeps those pins off the top's supply.
if {[info exists partition_supply]} {
    set names [lmap inst [instances_of $partition] {$inst getName}]
    add_global_connection -net $partition_supply -inst_pattern "^([join $names |])\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
if {[info exists partition_supply]} {
    set_voltage_domain -name Core -power $supply_net -ground $ground_net -secondary_power $partition_supply
} else {
    set_voltage_domain -name Core -power $supply_net -ground $ground_net
}

proc connect_layers {grid layers} {
    for {set i 1} {$i < [llength $layers]} {incr i} {
        set pair [lrange $layers [expr {$i - 1}] $i]
        if {[dict exists $::grid_cut_pitch $pair]} {
            add_pdn_connect -grid $grid -layers $pair -cut_pitch [dict get $::grid_cut_pitch $pair]
        } else {
            add_pdn_connect -grid $grid -layers $pair
        }
    }
}

# Standard-cell grid
set straps [list $strap_v $strap_h]
if {[info exists partition_supply]} {
    lappend straps $strap_partition $strap_upper_h $strap_upper_v
}
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
foreach strap $straps {
    lassign $strap layer width pitch offset
    if {[info exists partition_supply]} {
        # The partitions' supply is a net of this domain too, but gets no straps in the
        # strip, and the spacing is set so that they line up with the partitions' straps.
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
            -nets [list $supply_net $ground_net] -spacing [expr {$pitch / 2 - $width}]
    } else {
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
    }
}
connect_layers core [concat $rail_layers [lmap strap $straps {lindex $strap 0}]]

# Macro grid
# The SRAMs' horizontal M4 stripes join the vertical straps above them.
set rams [lsearch -all -inline -not -exact $macros [expr {[info exists partition] ? $partition : ""}]]
define_pdn_grid -name macros -voltage_domains Core -macro -cells $rams \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers [list $macro_supply_layer [lindex $strap_v 0]]

# Partition grids
# The partitions lie outside the core, so each gets a grid of its own, and these stop at
# the strip's edge because each strap may serve one supply only. M7 lands on the
# partitions' M6 pins. A grid's offsets count from its partition's edge, and the
# partitions stand on the M5 track pitch, up to 32 nm off a whole number of M9 pitches.
# So each partition's M9 offset is set from its own edge, to line the straps up with the
# strip's exactly, and the ground can be joined across the edge at every partition.
if {[info exists partition_supply]} {
    set upper [list $strap_partition $strap_upper_h $strap_upper_v]
    set dbu [[block] getDbUnitsPerMicron]
    foreach inst [instances_of $partition] {
        set grid [$inst getName]_grid
        set edge [expr {double([[$inst getBBox] xMin]) / $dbu}]
        define_pdn_grid -name $grid -voltage_domains Core -macro -instances [$inst getName] \
            -grid_over_boundary
        foreach strap $upper {
            lassign $strap layer width pitch offset
            if {$strap eq $strap_upper_v} {
                set offset [expr {round(fmod(fmod($offset + $core_margin - $edge, $pitch) + $pitch, $pitch) * $dbu) / double($dbu)}]
            }
            add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset \
                -nets [list $partition_supply $ground_net] -spacing [expr {$pitch / 2 - $width}]
        }
        connect_layers $grid [concat $partition_pin_layer [lmap strap $upper {lindex $strap 0}]]
    }
}

pdngen

# Joins across the gaps
# The partitions' supply and ground run on over the channels on M8, and the shared ground
# alone crosses the strip's edge on M9, since it must be joined in metal.
proc supply_boxes {net layer} {
    set boxes {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc add_strap {net layer x0 y0 x1 y1} {
    set swire [odb::dbSWire_create [[block] findNet $net] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

if {[info exists partition_supply]} {
    set supplies [list $supply_net $ground_net $partition_supply]
    set edge [microns $strip_height]
    set reach [[[ord::get_db] findMaster $partition] getWidth]
    set joins 0
    set across_layer [lindex $strap_upper_h 0]
    foreach net [list $partition_supply $ground_net] {
        set boxes [lsort -integer -index 0 [supply_boxes $net $across_layer]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 < $edge} continue
            foreach next $boxes {
                lassign $next next_x0 next_y0 next_x1 next_y1
                if {$next_y0 == $y0 && $next_y1 == $y1 && $next_x0 > $x1 && $next_x0 - $x1 < $reach} {
                    add_strap $net $across_layer $x1 $y0 $next_x0 $y1
                    incr joins
                }
            }
        }
    }
    set upper_layer [lindex $strap_upper_v 0]
    set ground [supply_boxes $ground_net $upper_layer]
    foreach box $ground {
        lassign $box x0 y0 x1 y1
        if {$y0 < $edge} continue
        foreach below $ground {
            lassign $below below_x0 below_y0 below_x1 below_y1
            if {$below_x0 == $x0 && $below_x1 == $x1 && $below_y1 < $edge} {
                add_strap $ground_net $upper_layer $x0 $below_y1 $x1 $y0
                incr joins
            }
        }
    }
    puts "pdn: $joins joins across channels and the strip's edge"

    # The partition grids reach the die's edges, where the grid makes pins of them too.
    # Only the top layer's pins stay, since the bumps land there.
    set top_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
    foreach net $supplies {
        foreach bterm [[[block] findNet $net] getBTerms] {
            set kept {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $top_layer} {
                        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $bpin
            }
            foreach box $kept {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $top_layer {*}$box
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

report_stage pdn
save_stage pdn
