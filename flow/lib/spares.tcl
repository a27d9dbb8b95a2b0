# Spare cells for metal-only fixes (*Layout flow*, section Spare cells)

# Kind, master and the tie net of each input; every other input goes to the low tie
set spare_kinds {
    nand2 NAND2x1 {}
    nor2  NOR2x1  {}
    and2  AND2x2  {}
    or2   OR2x2   {}
    inv2  INVx2   {}
    inv4  INVx4   {}
    buf2  BUFx2   {}
    buf4  BUFx4   {}
    aoi21 AOI21x1 {}
    oai21 OAI21x1 {}
    mux   AO22x1  {}
    sdff  SDFHx1  {}
    rdff  DFFASRHQNx1 {SETN hi}
    icg   ICGx1   {}
}

# Row points a micron apart on every row, outside placement blockages. Short rows matter:
# every fourth row missed the three rows between the east SRAMs and the keep-out, which
# left a point 25.0 um from its group.
proc spare_row_points {} {
    set dbu [[block] getDbUnitsPerMicron]
    set step [microns 1.0]
    set blocked {}
    foreach blockage [[block] getBlockages] {
        lappend blocked [[$blockage getBBox] getBox]
    }
    set points {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set free 1
            foreach rect $blocked {
                if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

proc spare_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Group centres: one beside each instance or at the centre of each cluster that the
# anchors name, then the row point farthest from every centre so far, until count
proc spare_group_centres {anchors count} {
    set centres {}
    foreach {pattern kind} $anchors {
        set matched {}
        foreach inst [[block] getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend matched $inst
            }
        }
        if {$matched eq {}} {
            error "spares: no instance matches $pattern"
        }
        if {$kind eq "each"} {
            foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matched] {
                lappend centres [spare_centre [list $inst]]
            }
        } else {
            lappend centres [spare_centre $matched]
        }
    }
    set anchored [llength $centres]
    if {$anchored > $count} {
        error "spares: [llength $centres] anchored groups for $count groups"
    }

    set points [spare_row_points]
    set nearest {}
    foreach point $points {
        lappend nearest 1e18
    }

    # No group goes next to a clock port, whose sites the tree's root buffer takes
    set clear_boxes {}
    if {[info exists ::spare_clear_ports]} {
        set clear [microns $::spare_clear_radius]
        foreach name $::spare_clear_ports {
            foreach pin [[[block] findBTerm $name] getBPins] {
                set box [$pin getBBox]
                lappend clear_boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
            }
        }
    }
    set cleared {}
    foreach point $points {
        lassign $point px py
        set inside 0
        foreach box $clear_boxes {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set inside 1
                break
            }
        }
        lappend cleared $inside
    }
    set added $centres
    while {1} {
        foreach centre $added {
            lassign $centre cx cy
            set index 0
            foreach point $points {
                lassign $point px py
                set distance [expr {double($px - $cx) ** 2 + double($py - $cy) ** 2}]
                if {$distance < [lindex $nearest $index]} {
                    lset nearest $index $distance
                }
                incr index
            }
        }
        if {[llength $centres] >= $count} break
        set farthest 0
        set worst -1.0
        set index 0
        foreach distance $nearest {
            if {$distance > $worst && ![lindex $cleared $index]} {
                set worst $distance
                set farthest $index
            }
            incr index
        }
        set added [list [lindex $points $farthest]]
        lappend centres {*}$added
    }
    set worst 0.0
    foreach distance $nearest {
        set worst [expr {max($worst, $distance)}]
    }
    puts [format "spares: %d groups, %d anchored, farthest row point %.1f um from a group centre" \
        [llength $centres] $anchored [expr {sqrt($worst) / [[block] getDbUnitsPerMicron]}]]
    return $centres
}

# The region whose box holds a point, for the top's slice bands
proc spare_region_group {x y} {
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

# Each group: two tie cells and one spare of each kind in two short rows about its
# centre. Spares and their tie nets are dont-touch, so that no repair, sizing, buffering
# or removal reaches them; the legalizer then sets them on sites.
proc insert_spares {anchors count} {
    set db [ord::get_db]
    set suffix [vt_suffix RVT]
    set row_step [microns $::row_height]
    set spares 0
    set group_index 0
    foreach centre [spare_group_centres $anchors $count] {
        lassign $centre cx cy
        set prefix [format "spare_g%02d" $group_index]
        incr group_index
        set region_group [spare_region_group $cx $cy]

        set nets {}
        foreach level {lo hi} {
            set net [odb::dbNet_create [block] ${prefix}_$level]
            $net setSigType SIGNAL
            dict set nets $level $net
        }

        set cells {}
        foreach {kind master_name pins} [concat {tielo TIELOx1 {} tiehi TIEHIx1 {}} $::spare_kinds] {
            set master [$db findMaster $master_name$suffix]
            if {$master eq "NULL"} {
                error "spares: no master $master_name$suffix"
            }
            set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {$kind eq "tielo" || $kind eq "tiehi"} {
                    $iterm connect [dict get $nets [string range $kind 3 end]]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    set level lo
                    if {[dict exists $pins [$mterm getName]]} {
                        set level [dict get $pins [$mterm getName]]
                    }
                    $iterm connect [dict get $nets $level]
                }
            }
            lappend cells $inst
            if {$kind ni {tielo tiehi}} {
                incr spares
            }
        }

        dict for {level net} $nets {
            $net setDoNotTouch 1
        }

        set half [expr {([llength $cells] + 1) / 2}]
        set widths 0
        foreach inst [lrange $cells 0 [expr {$half - 1}]] {
            incr widths [[$inst getMaster] getWidth]
        }
        set x0 [expr {$cx - $widths / 2}]
        set x $x0
        set y $cy
        set index 0
        foreach inst $cells {
            if {$index == $half} {
                set x $x0
                set y [expr {$cy - $row_step}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
            incr index
            if {$region_group ne {}} {
                $region_group addInst $inst
            }
        }
    }
    global_connect
    puts "spares: $spares spare cells in $group_index groups"
}

# After legalizing: the spares stay where they are for every later stage
proc fix_spares {} {
    foreach inst [[block] getInsts] {
        if {[string match spare_g* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
