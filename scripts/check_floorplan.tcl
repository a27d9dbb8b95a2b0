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

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {abs($utilization - 63.0) <= 3.0}] [format "%.1f%% of a %.0f um2 core (63 +-3)" $utilization $core_area]

# Keep-out at the north-east corner
set die [$block getDieArea]
lassign $keepout keepout_width keepout_height
set x1 [$die xMax]
set y1 [$die yMax]
set x0 [expr {$x1 - round($keepout_width * $dbu)}]
set y0 [expr {$y1 - round($keepout_height * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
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

# Pins: signals on the south edge on their layer, lane buses under their lanes
set lane_width [expr {[$core dx] / double($lanes)}]
set misplaced {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signals
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin]} {
            lappend misplaced "$name on [[$box getTechLayer] getName] at y [expr {[$box yMin] / $dbu}]"
        }
        if {[regexp {^(lr_data|lsu_data)\[(\d+)\]$} $name -> bus bit]} {
            set lane [expr {$bit / 32}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set left [expr {[$core xMin] + $lane * $lane_width}]
            if {$x < $left || $x > $left + $lane_width} {
                lappend misplaced "$name outside lane $lane"
            }
        }
    }
}
judge signal_pins [expr {![llength $misplaced]}] \
    "$signals signal pins, [llength $misplaced] off the south edge, $pin_layer or their lane [lrange $misplaced 0 4]"

set supply {}
foreach net [list $supply_net $ground_net] {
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
judge supply_pins [expr {![llength $supply]}] "$supply_net and $ground_net pins on $supply_pin_layer [join $supply {, }]"

# Macros: placed, with their pins facing the middle of the core
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set outward {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr pins
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x [expr {$sum / $pins}]
    if {![$inst isFixed] || ($pin_x - $middle) * ($centre - $middle) <= 0} {
        lappend outward "[$inst getName] [$inst getOrient]"
    }
}
judge macro_orientation [expr {$count && ![llength $outward]}] \
    "$count macros, [llength $outward] not fixed or facing outward [lrange $outward 0 3]"

# Scan chains from scan_in to scan_out, through SI and QN
set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_total
    }
}
# The next flop on a chain, or "end" at the scan output, through repair buffers and inverters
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
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set link [next_link [[$block findBTerm "scan_in\[$chain\]"] getNet] [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$link ne "" && $link ne "end" && $length <= $scan_total} {
        incr length
        set link [next_link [[$link findITerm QN] getNet] $end]
    }
    if {$link ne "end"} {
        lappend broken $chain
    }
    lappend lengths $length
}
set stitched [tcl::mathop::+ {*}$lengths]
judge scan_chains [expr {![llength $broken] && $stitched == $scan_total && $scan_total > 0 \
    && [tcl::mathfunc::max {*}$lengths] <= $scan_max_length}] \
    "lengths [join $lengths {, }] (at most $scan_max_length), $stitched of $scan_total scan flops on chains, broken: [expr {[llength $broken] ? $broken : {none}}]"

# Routing layers against the level's limit
set limits [open signoff/$block_name.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set highest [lindex [split $routing_layers -] end]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge routing_layers [expr {[layer_level $highest] <= [layer_level $top_layer] && ![llength $high_pins]}] \
    "signals route up to $highest, limit $top_layer, [llength $high_pins] pins above it"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
