# Floorplan and scan targets on a placed layout: BLOCK names the level, LAYOUT the .odb or .def
source flow/lib/platform.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

read_lef $tech_lef
foreach vt $vt_order {
    read_lef [cell_lef $vt]
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Checks that a later stage cannot judge, named in FLOORPLAN_SKIP with the reason in
# FLOORPLAN_SKIP_REASON, are printed as skipped and counted apart
set skip [expr {[info exists ::env(FLOORPLAN_SKIP)] ? $::env(FLOORPLAN_SKIP) : {}}]
set passed 0
set failed 0
set skipped 0
proc judge {name ok detail} {
    if {$name in $::skip} {
        incr ::skipped
        puts "SKIP  $name: not judged on this stage, $::env(FLOORPLAN_SKIP_REASON) ($detail)"
    } elseif {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Utilization
# A parent is judged by its partition's placed layout, whose cells are summed from its DEF.
set core [$block getCoreArea]
if {[info exists partition]} {
    set setup [interp create]
    $setup eval [list source flow/$partition/setup.tcl]
    foreach macro [$setup eval {set macros}] {
        read_lef [macro_lef $macro]
    }
    interp delete $setup
    set def [open $partition_layout]
    set rows {}
    set used 0.0
    set spare_area 0.0
    while {[gets $def line] >= 0} {
        if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
            lappend rows [list $x $y [expr {$x + $count * $step}] [expr {$y + round($row_height * $dbu)}]]
        } elseif {[regexp {^\s+- (\S+) (\S+) } $line -> inst_name name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL"} {
                set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
                set used [expr {$used + $area}]
                if {[string match spare_g* $inst_name]} {
                    set spare_area [expr {$spare_area + $area}]
                }
            }
        }
    }
    close $def
    set core_area [expr {([tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]] - [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]) \
        * ([tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]] - [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]) / $dbu / $dbu}]
    set subject "$partition "
} else {
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        set used [expr {$used + $area}]
        if {[string match spare_g* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set subject ""
}
# The specification's 63% may be exceeded by half a point, and an outline more than three
# points below it is too large.
# Spares count in; the figure without them is printed beside it.
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {$utilization >= 60.0 && $utilization <= 63.5}] [format "%s%.1f%% of a %.0f um2 core (60 to 63.5), %.1f%% without the %.1f um2 of spare cells" \
    $subject $utilization $core_area [expr {100.0 * ($used - $spare_area) / $core_area}] $spare_area]

# Outline and channels of a parent: the ratio with the long side east-west, and channels
# between partitions narrow and free of top cells
if {[info exists partition]} {
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    lassign $outline_ratio target tolerance
    judge outline_ratio [expr {abs($ratio - $target) <= $tolerance && [$die dx] > [$die dy]}] \
        [format "%.0f x %.0f um, %.2f to 1 (%.1f +-%.1f, long side east-west)" \
            [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio $target $tolerance]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widths {}
    set crowded {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1
        lassign [lindex $boxes $i] east_x0 east_y0 east_x1 east_y1
        lappend widths [expr {($east_x0 - $west_x1) / $dbu}]
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlaps [$inst getBBox] $west_x1 [expr {min($west_y0, $east_y0)}] \
                    $east_x0 [expr {max($west_y1, $east_y1)}]]} {
                lappend crowded [$inst getName]
            }
        }
    }
    judge channels [expr {[llength $widths] && [tcl::mathfunc::max {*}$widths] <= $channel_max && ![llength $crowded]}] \
        "[llength $widths] channels [join $widths {, }] um wide (at most $channel_max), [llength $crowded] cells in them [lrange $crowded 0 4]"
}

# Keep-out at the north-east corner
set die [$block getDieArea]
lassign $keepout keepout_width keepout_height
set x1 [$die xMax]
set y1 [$die yMax]
set x0 [expr {$x1 - round($keepout_width * $dbu)}]
set y0 [expr {$y1 - round($keepout_height * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[info exists partition] && [[$inst getMaster] getName] eq $partition} continue
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$inst getName]
    }
}
judge keepout_cells [expr {![llength $intruders]}] \
    "[llength $intruders] cells in the ${keepout_width} x ${keepout_height} um corner [lrange $intruders 0 4]"

set metal {}
set m8 [layer_level M8]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $m8 && [overlaps $box $x0 $y0 $x1 $y1]} {
                lappend metal "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] < $m8 && [overlaps $box $x0 $y0 $x1 $y1]} {
                lappend metal "pin [$bterm getName]"
            }
        }
    }
}
judge keepout_metal [expr {![llength $metal]}] "[llength $metal] shapes below M8 in the corner [lrange $metal 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level < $m8 && [$layer getName] ni $blocked} {
        lappend open [$layer getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set placement_blocked 1
    }
}
judge keepout_blocked [expr {![llength $open] && $placement_blocked}] \
    "placement blockage $placement_blocked, layers below M8 without an obstruction: [expr {[llength $open] ? $open : {none}}]"

# Pins: signals on their edge and layer. A partition has every pin on the south edge, lane
# buses under their lanes. The top has its west ports within the strip, the rest on the
# south edge, and each partition's data bits under that partition.
set misplaced {}
set signals 0
if {[info exists partition]} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
} else {
    set lane_width [expr {[$core dx] / double($lanes)}]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signals
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set west 0
    if {[info exists partition]} {
        foreach pattern $west_ports {
            if {[string match $pattern $name]} {
                set west 1
            }
        }
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$west} {
            if {$layer ne $west_pin_layer || [$box xMin] != [$die xMin] || [$box yMax] > round($strip_height * $dbu)} {
                lappend misplaced "$name on $layer at x [expr {[$box xMin] / $dbu}] y [expr {[$box yMin] / $dbu}]"
            }
            continue
        }
        if {$layer ne $pin_layer || [$box yMin] != [$die yMin]} {
            lappend misplaced "$name on $layer at y [expr {[$box yMin] / $dbu}]"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {[info exists partition]} {
            if {[regexp {^(lr_data|lsu_data)\[(\d+)\]$} $name -> bus bit]} {
                lassign [lindex $spans [expr {$bit / $slice_width}]] left right owner
                if {$x < $left || $x > $right} {
                    lappend misplaced "$name outside $owner"
                }
            }
        } elseif {[regexp {^(lr_data|lsu_data)\[(\d+)\]$} $name -> bus bit]} {
            set lane [expr {$bit / 32}]
            set left [expr {[$core xMin] + $lane * $lane_width}]
            if {$x < $left || $x > $left + $lane_width} {
                lappend misplaced "$name outside lane $lane"
            }
        }
    }
}
if {[info exists partition]} {
    judge signal_pins [expr {![llength $misplaced]}] \
        "$signals signal pins, [llength $misplaced] off their edge ($west_pin_layer west in the strip, $pin_layer south) or their partition [lrange $misplaced 0 4]"
} else {
    judge signal_pins [expr {![llength $misplaced]}] \
        "$signals signal pins, [llength $misplaced] off the south edge, $pin_layer or their lane [lrange $misplaced 0 4]"
}

set supply {}
set supplies [list $supply_net $ground_net]
if {[info exists partition_supply]} {
    lappend supplies $partition_supply
}
foreach net $supplies {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {![llength $layers] || [lsort -unique $layers] ne [list $supply_pin_layer]} {
        lappend supply "$net on [expr {[llength $layers] ? [lsort -unique $layers] : {no layer}}]"
    }
}
judge supply_pins [expr {![llength $supply]}] "[join $supplies { and }] pins on $supply_pin_layer [join $supply {, }]"

# Macros: placed, with their pins facing the middle of the core, across or along the rows
# by the side that holds them
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set outward {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side_x [expr {($sum_x / $pins - $middle_x) / [$box dx]}]
    set side_y [expr {($sum_y / $pins - $middle_y) / [$box dy]}]
    if {abs($side_x) >= abs($side_y)} {
        set facing [expr {$side_x * ($centre_x - $middle_x) > 0}]
    } else {
        set facing [expr {$side_y * ($centre_y - $middle_y) > 0}]
    }
    if {![$inst isFixed] || !$facing} {
        lappend outward "[$inst getName] [$inst getOrient]"
    }
}
judge macro_orientation [expr {$count && ![llength $outward]}] \
    "$count macros, [llength $outward] not fixed or facing outward [lrange $outward 0 3]"

# Scan chains from scan_in to scan_out, through SI and QN, and at a parent through the
# partition chain behind each partition scan_in pin that a chain reaches
# Spare flops stay off the chains and are counted apart.
set scan_total 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        if {[string match spare_g* [$inst getName]]} {
            lappend spare_flops $inst
        } else {
            incr scan_total
        }
    }
}
set lower {}
set lower_pins 0
if {[info exists partition]} {
    source flow/lib/scan.tcl
    set lower [lower_chain_lengths $partition_layout]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            incr lower_pins [dict size $lower]
        }
    }
}

# The next stop on a chain, through repair buffers, inverters and the AND gates of the
# clamps and scan outputs: {flop INST}, {partition INST INDEX}, end, or "" where it breaks
proc next_link {net end} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq $end} {
                return end
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    return [list partition $inst $index]
                }
                if {[regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc barred {inst} {
    foreach pattern $::scan_not_last {
        if {$inst ne "" && [string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set lengths {}
set spares_on_chains {}
set broken {}
set tails {}
set entered {}
set stitched 0
set bound [expr {$scan_total + [tcl::mathop::+ 0 {*}[dict values $lower]]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set link ""
    while {$length <= $bound} {
        set link [next_link $net $end]
        if {[lindex $link 0] eq "flop"} {
            set last [lindex $link 1]
            if {$last in $spare_flops} {
                lappend spares_on_chains [$last getName]
            }
            incr length
            incr stitched
            set net [[$last findITerm QN] getNet]
        } elseif {[lindex $link 0] eq "partition" && [dict exists $lower [lindex $link 2]]} {
            lassign $link - inst index
            if {[barred $last]} {
                lappend tails [$last getName]
            }
            set last ""
            incr length [dict get $lower $index]
            lappend entered "[$inst getName]/scan_in\[$index\]"
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            break
        }
    }
    if {$link ne "end"} {
        lappend broken $chain
    }
    if {[barred $last]} {
        lappend tails [$last getName]
    }
    lappend lengths $length
}
set detail "lengths [join $lengths {, }] (at most $scan_max_length), $stitched of $scan_total scan flops on chains,"
if {[info exists partition]} {
    append detail " [llength [lsort -unique $entered]] of $lower_pins partition chains entered,"
}
append detail " ending on a synchronizer: [expr {[llength $tails] ? $tails : {none}}],"
append detail " broken: [expr {[llength $broken] ? $broken : {none}}],"
append detail " [llength $spare_flops] spare flops, [llength $spares_on_chains] of them on chains"
judge scan_chains [expr {![llength $broken] && ![llength $tails] && $stitched == $scan_total && $scan_total > 0 \
    && ![llength $spares_on_chains] \
    && [llength $entered] == $lower_pins && [llength [lsort -unique $entered]] == $lower_pins \
    && [tcl::mathfunc::max {*}$lengths] <= $scan_max_length}] $detail

# Routing layers against the level's limit
set limits [open signoff/$block_name.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set highest [lindex [split $routing_layers -] end]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge routing_layers [expr {[layer_level $highest] <= [layer_level $top_layer] && ![llength $high_pins]}] \
    "signals route up to $highest, limit $top_layer, [llength $high_pins] signal pins above it"

puts "check_floorplan: $passed passed, $failed failed, $skipped skipped"
exit [expr {$failed > 0 || $passed == 0}]
