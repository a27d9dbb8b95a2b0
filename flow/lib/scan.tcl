# Scan: flop swap after the floorplan, chains stitched by location after placement

# Scan twin of a flop master, or an empty string. SDFH and SDFL have QN only, like the
# flops that synthesis leaves, so every chain inverts at each stage.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge size suffix]} {
        return SDF${edge}x$size$suffix
    }
    return ""
}

proc skipped {inst} {
    foreach pattern $::scan_skip {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Replace each flop by its twin under the same name, with SE on scan_en
proc swap_scan_flops {enable} {
    set db [ord::get_db]
    set enable_net [[[block] findBTerm $enable] getNet]
    set swapped 0
    foreach inst [[block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [skipped $inst]} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to their scan twins"

    # Clock gates that synthesis tied closed in test open with scan_en, so that shift
    # clocks every flop behind them
    set opened 0
    foreach inst [[block] getInsts] {
        set test_pin [$inst findITerm SE]
        if {$test_pin eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
        set old [$test_pin getNet]
        if {$old eq $enable_net} continue
        $test_pin disconnect
        $test_pin connect $enable_net
        if {$old ne "NULL"} {
            foreach driver [$old getITerms] {
                if {[$driver isOutputSignal]} {
                    remove_if_unread [$driver getInst]
                }
            }
        }
        incr opened
    }
    puts "scan: $opened clock gates take scan_en on their test pins"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# A net on the port, made if the netlist left the port unconnected
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# The port's net is driven from this net through a buffer, after its old driver (the
# RTL's tie-off) is taken away
proc drive_port {name net buffer} {
    set port_net [port_net $name]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unread $driver
        }
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer] ${name}_scan_buffer]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        } else {
            $iterm connect $port_net
        }
    }
    set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMax] + [microns 1.0]}]
    $inst setPlacementStatus PLACED
}

# The cell under a wrapper that drives a port, found back from the port through any
# buffers that placement put in front of it
proc port_driver {name wrapper} {
    set net [port_net $name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match "$wrapper.*" [$driver getName]]} {
            return $driver
        }
        if {![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    error "scan: $name is not driven from $wrapper"
}

# The chain ends on a gate's pin in place of the RTL's tie-off there, and the gate drives
# the port
proc drive_gate {name net wrapper pin} {
    set iterm [[port_driver $name $wrapper] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        foreach driver [$old getITerms] {
            if {[$driver isOutputSignal]} {
                remove_if_unread [$driver getInst]
            }
        }
    }
    $iterm connect $net
}

# A cell whose outputs drive nothing goes, and so do the ties and buffers before it
proc remove_if_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unread [$iterm getInst]
            }
        }
    }
}

# Centre of an instance or a pin in dbu
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock net of a flop above any clock gates in front of it
proc root_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} break
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

# Chains by location. Without clocks, the flops are cut into vertical stripes of equal
# count, west to east, one chain a stripe. A level with several clocks gives clocks, a
# list of chain and clock port, and each chain takes flops of its clock alone. Where a
# chain's scan_in port feeds a scan_in pin of a hardened level, the chain takes the flops
# of its clock nearest that pin, as many as bring it to the clock's mean length with the
# level's own chain behind them (lower gives those lengths by pin index), and then drives
# the pin that the port drove, the data pin of the gate in front of the level. The clock's
# other chains share the remaining flops in stripes. Each group is walked in 5 um rows
# of rising y, alternately east and west. A chain that enters no lower level ends on
# scan_out[i], or where scan_tail_gate names a wrapper and pin, on that pin of the
# wrapper's gate in front of scan_out[i].
proc stitch_scan_chains {chains max_length input output buffer {clocks {}} {lower {}}} {
    # Flops behind one clock gate take the gate group's mean place, so that they follow
    # each other on the chain. Their shift paths then see no skew between gates, which
    # would otherwise cost a hold buffer on many of them.
    set flops [scan_flops]
    set gated {}
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
            dict lappend gated $clock $inst
        }
    }
    set gate_centre {}
    dict for {clock members} $gated {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        dict set gate_centre $clock [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set placed {}
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        if {[dict exists $gate_centre $clock]} {
            lassign [dict get $gate_centre $clock] x y
        } else {
            lassign [centre $inst] x y
        }
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set groups {}
    set entries {}
    if {[llength $clocks]} {
        set found 0
        foreach clock [lsort -unique [dict values $clocks]] {
            set clock_net [[[block] findBTerm $clock] getNet]
            set pool [lsearch -all -inline -exact -index 3 \
                [lmap item $placed {concat $item [root_clock_net [lindex $item 0]]}] $clock_net]
            incr found [llength $pool]
            set members [lsort -integer [dict keys [dict filter $clocks value $clock]]]
            foreach chain $members {
                set entry [lower_scan_pin [port_net "$input\[$chain\]"]]
                if {$entry ne ""} {
                    dict set entries $chain $entry
                }
            }
            set groups [dict merge $groups [share_by_location $pool $members $entries $lower]]
        }
        if {$found != $total} {
            puts "Warning: [expr {$total - $found}] scan flops are on no chain's clock"
        }
    } else {
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $total / $chains}]
            set last [expr {($chain + 1) * $total / $chains - 1}]
            dict set groups $chain [lrange $placed $first $last]
        }
    }

    set lengths {}
    set leads {}
    foreach chain [lsort -integer [dict keys $groups]] {
        set ordered [keep_off_tail [walk_rows [dict get $groups $chain]]]

        set previous [port_net "$input\[$chain\]"]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] [$inst getName]_scan_out]
                [$inst findITerm QN] connect $previous
            }
        }

        # A share that leads a lower level's chain drives the pin that the port drove
        set length [llength $ordered]
        if {[dict exists $entries $chain]} {
            lassign [dict get $entries $chain] pin index
            set old [$pin getNet]
            if {$old ne $previous} {
                $pin disconnect
                $pin connect $previous
                foreach driver [$old getITerms] {
                    if {[$driver isOutputSignal]} {
                        remove_if_unread [$driver getInst]
                    }
                }
            }
            incr length [dict get $lower $index]
            lappend leads "$chain [llength $ordered]"
        } elseif {[info exists ::scan_tail_gate]} {
            drive_gate "$output\[$chain\]" $previous {*}$::scan_tail_gate
        } else {
            drive_port "$output\[$chain\]" $previous $buffer
        }
        lappend lengths $length
        if {$length > $max_length} {
            puts "Warning: scan chain $chain holds $length flops, over $max_length"
        }
    }
    if {[llength $leads]} {
        puts "scan: flops ahead of the lower level's chains (chain and count) [join $leads {, }]"
    }
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# The pin that feeds a scan_in pin of a hardened level from a net, with that pin's chain
# index and the level's pin itself, or an empty string. The search passes the buffers
# that placement put on the net, and ends at the level's pin or at the data pin of the
# AND gate in front of it.
proc lower_scan_pin {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                return [list $iterm $index $iterm]
            }
            if {[regexp {^AND2} $master]} {
                foreach load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isBlock] \
                            && [regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> index]} {
                        return [list $iterm $index $load]
                    }
                }
            }
            if {[regexp {^BUF} $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    return ""
}

# One clock's flops shared among its chains. Each chain that enters a lower level gets a
# group sized to the clock's mean length, filled nearest first over all pins at once so
# that no pin takes its neighbour's flops. The other chains split what is left in
# stripes of equal count, west to east.
proc share_by_location {pool members entries lower} {
    set sum [llength $pool]
    foreach chain $members {
        if {[dict exists $entries $chain]} {
            incr sum [dict get $lower [lindex [dict get $entries $chain] 1]]
        }
    }

    set room {}
    set pairs {}
    set count [llength $members]
    foreach chain $members {
        if {![dict exists $entries $chain]} continue
        set position [lsearch $members $chain]
        set mean [expr {($position + 1) * $sum / $count - $position * $sum / $count}]
        set own [expr {$mean - [dict get $lower [lindex [dict get $entries $chain] 1]]}]
        dict set room $chain [expr {max($own, 0)}]
        lassign [centre [lindex [dict get $entries $chain] 2]] pin_x pin_y
        for {set i 0} {$i < [llength $pool]} {incr i} {
            lassign [lindex $pool $i] - x y
            lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $i $chain]
        }
    }

    set groups {}
    foreach chain $members {
        dict set groups $chain {}
    }
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair - i chain
        if {[dict exists $taken $i] || [dict get $room $chain] == 0} continue
        dict set taken $i 1
        dict incr room $chain -1
        dict lappend groups $chain [lindex $pool $i]
    }

    set rest {}
    for {set i 0} {$i < [llength $pool]} {incr i} {
        if {![dict exists $taken $i]} {
            lappend rest [lindex $pool $i]
        }
    }
    set others {}
    foreach chain $members {
        if {![dict exists $entries $chain]} {
            lappend others $chain
        }
    }
    if {[llength $rest] && ![llength $others]} {
        error "scan: [llength $rest] flops are left over with no chain to take them"
    }
    for {set k 0} {$k < [llength $others]} {incr k} {
        set first [expr {$k * [llength $rest] / [llength $others]}]
        set last [expr {($k + 1) * [llength $rest] / [llength $others] - 1}]
        dict set groups [lindex $others $k] [lrange $rest $first $last]
    }
    return $groups
}

# Flops of one group in the order of the chain: rows of 5 um by rising y, alternately
# east and west, so that a chain into a lower level ends at the group's north side,
# nearest the level's pins
proc walk_rows {items} {
    set row [microns 5.0]
    set ordered {}
    set band {}
    set band_y ""
    set east 1
    foreach item [lsort -integer -index 2 $items] {
        set y [expr {[lindex $item 2] / $row}]
        if {$band_y ne "" && $y != $band_y} {
            lappend ordered {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $band]
            set band {}
            set east [expr {!$east}]
        }
        set band_y $y
        lappend band $item
    }
    lappend ordered {*}[lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $band]
    return [lmap item $ordered {lindex $item 0}]
}

# Chain lengths inside a hardened level, by scan_in index, walked in its DEF from each
# scan_in pin through SI and QN, buffers and inverters to scan_out
proc lower_chain_lengths {def_file} {
    set masters {}
    set members {}
    set pins {}
    set section ""
    set statement ""
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS|END) } $line -> word]} {
            set section $word
        } elseif {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) (\S+)} $line -> inst master]} {
            dict set masters $inst $master
        } elseif {$section eq "NETS"} {
            append statement " " $line
            if {[string index [string trimright $line] end] ne ";"} continue
            regexp {^\s*- (\S+)([^+;]*)} $statement -> net connections
            foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
                dict lappend members $net [list $inst $pin]
                dict set pins $inst $pin $net
            }
            set statement ""
        }
    }
    close $file

    set lengths {}
    for {set chain 0} {[dict exists $pins PIN "scan_in\[$chain\]"]} {incr chain} {
        set net [dict get $pins PIN "scan_in\[$chain\]"]
        set end [dict get $pins PIN "scan_out\[$chain\]"]
        set flops 0
        while {$net ne $end && $flops <= [dict size $masters]} {
            set front [list $net]
            set net ""
            for {set depth 0} {$depth < 16 && $net eq "" && [llength $front]} {incr depth} {
                set deeper {}
                foreach item $front {
                    if {$item eq $end} {
                        set net $end
                        break
                    }
                    if {![dict exists $members $item]} continue
                    foreach member [dict get $members $item] {
                        lassign $member inst pin
                        if {$pin eq "SI" && [dict exists $pins $inst QN]} {
                            incr flops
                            set net [dict get $pins $inst QN]
                            break
                        }
                        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [dict get $masters $inst]]
                                && [dict exists $pins $inst Y]} {
                            lappend deeper [dict get $pins $inst Y]
                        }
                    }
                    if {$net ne ""} break
                }
                set front $deeper
            }
            if {$net eq ""} break
        }
        if {$net ne $end} {
            error "scan: chain $chain of $def_file breaks after $flops flops"
        }
        dict set lengths $chain $flops
    }
    return $lengths
}

# A flop named in scan_not_last (the first stage of a synchronizer) never ends a chain
proc keep_off_tail {ordered} {
    for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $ordered $i]
        set barred 0
        foreach pattern $::scan_not_last {
            if {[string match $pattern [$inst getName]]} {
                set barred 1
            }
        }
        if {!$barred} break
    }
    if {$i < 0 || $i == [llength $ordered] - 1} {
        return $ordered
    }
    set tail [lindex $ordered $i]
    return [concat [lreplace $ordered $i $i] [list $tail]]
}

