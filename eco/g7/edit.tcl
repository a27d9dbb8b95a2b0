# G7: each bank's SRAM enable held at 0 while rst_n is low, by spares of one group between
# the enable's logic and its loads (both clock gates and both chip enables of the bank).
# Where the enable comes from an OR2, a spare OAI21 and INVx4 take over the OR2's inputs
# and leave it unloaded, so that the gating costs about one stage; otherwise a spare NAND2
# and INVx4 follow the driver. The third input takes rst_n from the nearest pin of the
# reset tree. A NAND2 behind the OR2 cost bank 0's gate enables 78 ps and left +9.8 ps;
# an AND2 beside each clock gate, with rst_n brought north by spare buffers from the port,
# took 400 ps to reach the northern gates, since the spares are RVT (review E1).

proc g7_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc g7_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / [[block] getDbUnitsPerMicron]}
}

proc g7_inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc g7_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "g7: [$net getName] has no driver"
}

# Sinks of a net through buffers and inverter pairs
proc g7_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[g7_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Nets of the rst_n tree that carry it uninverted: the port's net and those behind
# buffers or pairs of inverters
proc g7_reset_nets {} {
    set nets {}
    set frontier [list [list [[[block] findBTerm rst_n] getNet] 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net inverted
            if {!$inverted} {
                lappend nets $net
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [list [$out getNet] [expr {$inverted ^ [string match INV* $master]}]]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# A spare is free while its first input is still on its group's tie net.
proc g7_free_spares {kind} {
    set free {}
    foreach inst [[block] getInsts] {
        if {[string match "spare_g*_$kind" [$inst getName]]} {
            set first [$inst findITerm A]
            if {$first eq "NULL"} {
                set first [$inst findITerm A1]
            }
            set net [$first getNet]
            if {$net ne "NULL" && [string match spare_g*_lo [$net getName]]} {
                lappend free $inst
            }
        }
    }
    return $free
}

# Dont-touch marks are lifted only for the one connection and set again.
proc g7_connect {iterm net} {
    set inst [$iterm getInst]
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $touch
    }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $touch
    $inst setDoNotTouch $inst_touch
}

set reset_nets [g7_reset_nets]
foreach bank {0 1 2 3} {
    set root [[block] findNet "g_bank\\\[$bank\\\].g_sram\\\[0\\\].u_sram.u_gate.enable"]
    if {$root eq "NULL"} {
        error "g7: no enable net of bank $bank"
    }
    set expected {}
    foreach sram {0 1} {
        set prefix "g_bank\\\[$bank\\\].g_sram\\\[$sram\\\].u_sram"
        lappend expected $prefix.u_gate.u_icg/ENA $prefix.u_ram/ce_in
    }
    set sinks [g7_sinks $root]
    if {[lsort $sinks] ne [lsort $expected]} {
        error "g7: the enable of bank $bank reaches $sinks"
    }

    # The group nearest both the driver and the loads, then the reset branch nearest it
    set driver [g7_driver $root]
    set source [g7_centre [list $driver]]
    set load_pins {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend load_pins $iterm
        }
    }
    set loads [g7_centre $load_pins]
    set or_driver [string match OR2x* [[[$driver getInst] getMaster] getName]]
    set kind [expr {$or_driver ? "oai21" : "nand2"}]
    set free_inverters [dict create]
    foreach inst [g7_free_spares inv4] {
        dict set free_inverters [string map {_inv4 {}} [$inst getName]] $inst
    }
    set gate ""
    set best 1e9
    foreach inst [g7_free_spares $kind] {
        set group [string map [list _$kind {}] [$inst getName]]
        if {![dict exists $free_inverters $group]} continue
        set centre [g7_inst_centre $inst]
        set cost [expr {[g7_distance $centre $source] + [g7_distance $centre $loads]}]
        if {$cost < $best} {
            set best $cost
            set gate $inst
            set inverter [dict get $free_inverters $group]
        }
    }
    if {$gate eq ""} {
        error "g7: no group with a free [string toupper $kind] and INVx4 for bank $bank"
    }
    set centre [g7_inst_centre $gate]
    set tap ""
    set nearest 1e9
    foreach net $reset_nets {
        foreach iterm [$net getITerms] {
            set distance [g7_distance $centre [g7_centre [list $iterm]]]
            if {$distance < $nearest} {
                set nearest $distance
                set tap $net
            }
        }
    }

    set enable_n [odb::dbNet_create [block] "g7_bank${bank}_enable_n"]
    $enable_n setSigType SIGNAL
    if {$or_driver} {
        set or_gate [$driver getInst]
        g7_connect [$gate findITerm A1] [[$or_gate findITerm A] getNet]
        g7_connect [$gate findITerm A2] [[$or_gate findITerm B] getNet]
        g7_connect [$gate findITerm B] $tap
        $driver disconnect
    } else {
        set enable [odb::dbNet_create [block] "g7_bank${bank}_enable"]
        $enable setSigType SIGNAL
        g7_connect $driver $enable
        g7_connect [$gate findITerm A] $enable
        g7_connect [$gate findITerm B] $tap
    }
    g7_connect [$gate findITerm Y] $enable_n
    g7_connect [$inverter findITerm A] $enable_n
    g7_connect [$inverter findITerm Y] $root
    puts [format "g7: bank %d: %s and %s between %s and %s, %.1f um from the driver and %.1f um from the loads, reset from %s (%.1f um)" \
        $bank [$gate getName] [$inverter getName] [[$driver getInst] getName] [$root getName] \
        [g7_distance $centre $source] [g7_distance $centre $loads] [$tap getName] $nearest]
}
