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

# Centre of an instance in dbu
proc centre {inst} {
    set box [$inst getBBox]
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

# Chains by location: the flops are cut into vertical stripes of equal count, west to
# east, one chain a stripe, and each stripe is walked in rows of rising y, alternately
# east and west. Chain i runs from scan_in[i] to scan_out[i], or where scan_tail_gate
# names a wrapper and pin, to that pin of the wrapper's gate in front of scan_out[i]. A
# level with several clocks gives clocks, a list of chain and clock port, and then each
# chain takes the flops of its clock alone.
proc stitch_scan_chains {chains max_length input output buffer {clocks {}}} {
    # Flops behind one clock gate take the gate group's mean place, so that they follow
    # each other on the chain. Their shift paths then see no skew between gates, which
    # would otherwise cost a hold buffer on many of them.
    set flops [scan_flops]
    set groups {}
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
            dict lappend groups $clock $inst
        }
    }
    set group_centre {}
    dict for {clock members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        dict set group_centre $clock [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set placed {}
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        if {[dict exists $group_centre $clock]} {
            lassign [dict get $group_centre $clock] x y
        } else {
            lassign [centre $inst] x y
        }
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set stripes {}
    if {[llength $clocks]} {
        foreach {chain clock} $clocks {
            set clock_net [[[block] findBTerm $clock] getNet]
            dict set stripes $chain [lsearch -all -inline -exact -index 3 \
                [lmap item $placed {concat $item [root_clock_net [lindex $item 0]]}] $clock_net]
        }
        set found [tcl::mathop::+ {*}[lmap stripe [dict values $stripes] {llength $stripe}]]
        if {$found != $total} {
            puts "Warning: [expr {$total - $found}] scan flops are on no chain's clock"
        }
    } else {
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $total / $chains}]
            set last [expr {($chain + 1) * $total / $chains - 1}]
            dict set stripes $chain [lrange $placed $first $last]
        }
    }

    set row [microns 5.0]
    set lengths {}
    dict for {chain stripe} $stripes {
        set stripe [lsort -integer -index 2 $stripe]
        set ordered {}
        set band {}
        set band_y ""
        set east 1
        foreach item $stripe {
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
        set ordered [lmap item $ordered {lindex $item 0}]
        set ordered [keep_off_tail $ordered]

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
        if {[info exists ::scan_tail_gate]} {
            drive_gate "$output\[$chain\]" $previous {*}$::scan_tail_gate
        } else {
            drive_port "$output\[$chain\]" $previous $buffer
        }
        lappend lengths [llength $ordered]
        if {[llength $ordered] > $max_length} {
            puts "Warning: scan chain $chain holds [llength $ordered] flops, over $max_length"
        }
    }
    puts "scan: chains of [join $lengths {, }] flops"
    return $lengths
}

# A flop named in scan_not_last (the first stage of a synchronizer) never ends a chain
proc keep_off_tail {ordered} {
    for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
        set name [[lindex $ordered $i] getName]
        set barred 0
        foreach pattern $::scan_not_last {
            if {[string match $pattern $name]} {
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
