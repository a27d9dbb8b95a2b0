# Floorplan helpers: macro columns, keep-outs, pins by target position

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# A column of macros from top_y downwards, lower left x at x, gap microns apart
proc place_column {insts x top_y gap orient} {
    set y $top_y
    foreach inst $insts {
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double([[block] getDbUnitsPerMicron])}]
        set y [snap [expr {$y - $height}] $::core_y0 $::row_height]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y - $gap}]
    }
}

# Rows that cross the box lose that part
proc cut_rows {x0 y0 x1 y1} {
    set box_x0 [microns $x0]
    set box_x1 [microns $x1]
    foreach row [[block] getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMin] >= [microns $y1] || [$bbox yMax] <= [microns $y0]} continue
        if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        set left [$bbox xMin]
        set right [$bbox xMax]
        set bottom [$bbox yMin]
        odb::dbRow_destroy $row
        set sites [expr {($box_x0 - $left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create [block] ${name}_west $site $left $bottom $orient HORIZONTAL $sites $step
        }
        set start [expr {$left + (($box_x1 - $left + $step - 1) / $step) * $step}]
        set sites [expr {($right - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create [block] ${name}_east $site $start $bottom $orient HORIZONTAL $sites $step
        }
    }
}

# No cells in the box, and no metal on the listed layers
proc add_keepout {x0 y0 x1 y1 layers} {
    cut_rows $x0 $y0 $x1 $y1
    set blockage [odb::dbBlockage_create [block] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create [block] $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    }
    return $blockage
}

# Pins on one edge, each as near its target as the pitch allows. Targets is a list of
# {port position}, and pins with equal targets keep their order. Pins that would overlap
# form a cluster centred on the mean of its targets, held inside low to high.
proc pin_clusters {targets pitch low high} {
    set clusters {}
    foreach item [lsort -real -index 1 $targets] {
        lassign $item port target
        set target [expr {max($low, min($target, $high))}]
        lappend clusters [list $target 1 [list $port] $target]
        while {[llength $clusters] > 1} {
            lassign [lindex $clusters end-1] start count ports sum
            lassign [lindex $clusters end] next_start next_count next_ports next_sum
            if {$start + $count * $pitch <= $next_start} break
            set sum [expr {$sum + $next_sum - $count * $next_count * $pitch}]
            set count [expr {$count + $next_count}]
            set start [expr {max($low, min($sum / $count, $high - ($count - 1) * $pitch))}]
            set clusters [lreplace $clusters end-1 end [list $start $count [concat $ports $next_ports] $sum]]
        }
    }
    return $clusters
}

# A pin is eight wire widths deep, or pin_length where the level sets it
proc pin_depth {width} {
    if {[info exists ::pin_length]} {
        return $::pin_length
    }
    return [expr {8 * $width}]
}

proc place_south_pins {targets layer pitch x0 x1} {
    lassign [tracks_of $layer] origin step
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[block] getDbUnitsPerMicron])}]
    foreach cluster [pin_clusters $targets $pitch $x0 $x1] {
        lassign $cluster x count ports
        foreach port $ports {
            place_pin -pin_name $port -layer $layer -location [list [snap $x $origin $step] 0.0] \
                -pin_size [list $width [pin_depth $width]] -force_to_die_boundary
            set x [expr {$x + $pitch}]
        }
    }
}

proc place_west_pins {targets layer pitch y0 y1} {
    lassign [tracks_of $layer y] origin step
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[block] getDbUnitsPerMicron])}]
    foreach cluster [pin_clusters $targets $pitch $y0 $y1] {
        lassign $cluster y count ports
        foreach port $ports {
            place_pin -pin_name $port -layer $layer -location [list 0.0 [snap $y $origin $step]] \
                -pin_size [list [pin_depth $width] $width] -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
    }
}

# Origin and pitch of a layer's tracks along x or y
proc tracks_of {layer {axis x}} {
    set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [expr {double([[block] getDbUnitsPerMicron])}]
    if {$axis eq "x"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    return [list [expr {[lindex $lines 0] / $dbu}] [expr {([lindex $lines 1] - [lindex $lines 0]) / $dbu}]]
}

# Nearest bit of a port bus behind a macro pin, by a backward search through the netlist
proc bus_bit_behind {inst pin bus {depth 8}} {
    set frontier [list [$inst findITerm $pin]]
    set seen {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[scan [$bterm getName] "$bus\[%d\]%s" bit rest] == 1} {
                    return $bit
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return -1
}

# Cells that serve only this net: its driver, and behind that every driver whose output
# nothing else reads, up to depth levels
proc cone_behind {net depth} {
    set cone {}
    if {$net eq "NULL" || $depth == 0} {
        return $cone
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend cone $inst
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {![$input isInputSignal] || $input_net eq "NULL" || [$input isSpecial]} continue
            if {[llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]]} continue
            lappend cone {*}[cone_behind $input_net [expr {$depth - 1}]]
        }
    }
    return $cone
}
