# G7: each bank's SRAM enable held at 0 while rst_n is low, by spares of one group between
# the enable's logic and its loads (both clock gates and both chip enables of the bank).
# Where the enable comes from an OR2, a spare OAI21 and INVx4 take over the OR2's inputs
# and leave it unloaded, so that the gating costs about one stage; otherwise a spare NAND2
# and INVx4 follow the driver. The gates' reset inputs take rst_n from spares of their
# own behind the port's input buffer (below). Taken from the nearest pin of the reset tree,
# behind its inverters and their hundreds of loads, the reset reached bank 1's clock gates
# 18.1 ps late in the flat run, where the top's rst_n comes later than the partition's
# port budget. A NAND2 behind the OR2 cost bank 0's gate enables 78 ps and left +9.8 ps;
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

set reset_pins {}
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
    set enable_n [odb::dbNet_create [block] "g7_bank${bank}_enable_n"]
    $enable_n setSigType SIGNAL
    if {$or_driver} {
        set or_gate [$driver getInst]
        g7_connect [$gate findITerm A1] [[$or_gate findITerm A] getNet]
        g7_connect [$gate findITerm A2] [[$or_gate findITerm B] getNet]
        $driver disconnect
    } else {
        set enable [odb::dbNet_create [block] "g7_bank${bank}_enable"]
        $enable setSigType SIGNAL
        g7_connect $driver $enable
        g7_connect [$gate findITerm A] $enable
    }
    g7_connect [$gate findITerm Y] $enable_n
    g7_connect [$inverter findITerm A] $enable_n
    g7_connect [$inverter findITerm Y] $root
    lappend reset_pins [$gate findITerm B]
    puts [format "g7: bank %d: %s and %s between %s and %s, %.1f um from the driver and %.1f um from the loads" \
        $bank [$gate getName] [$inverter getName] [[$driver getInst] getName] [$root getName] \
        [g7_distance [g7_inst_centre $gate] $source] [g7_distance [g7_inst_centre $gate] $loads]]
}

# The gates' reset inputs hang on a branch of their own: a spare BUFx4 behind the port's
# input buffer, ahead of the reset tree's inverters and their hundreds of loads, so that
# rst_n reaches the gates with a sharp edge. The buffer is the free one nearest both the
# input buffer's net and the middle of the gates, with the first distance counted twice,
# since that wire slows every reset path of the partition (a buffer 34.7 um from the net
# left one of the load-store queue's reset paths at +15.0 ps in the flat run).
set port_net [[[block] findBTerm rst_n] getNet]
set input_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend input_buffer [$iterm getInst]
    }
}
if {[llength $input_buffer] != 1 || ![string match BUF* [[[lindex $input_buffer 0] getMaster] getName]]} {
    error "g7: rst_n does not enter through one input buffer"
}
set input_net [[[lindex $input_buffer 0] findITerm Y] getNet]
set input_pins [$input_net getITerms]
set middle [g7_centre $reset_pins]
set buffer ""
set best 1e9
foreach inst [g7_free_spares buf4] {
    set centre [g7_inst_centre $inst]
    set nearest 1e9
    foreach iterm [$input_net getITerms] {
        set nearest [expr {min($nearest, [g7_distance $centre [g7_centre [list $iterm]]])}]
    }
    set cost [expr {2 * $nearest + [g7_distance $centre $middle]}]
    if {$cost < $best} {
        set best $cost
        set buffer $inst
        set from_net $nearest
    }
}
if {$buffer eq ""} {
    error "g7: no free BUFx4 for the reset branch"
}
set reset_branch [odb::dbNet_create [block] "g7_rst_n"]
$reset_branch setSigType SIGNAL
g7_connect [$buffer findITerm A] $input_net
g7_connect [$buffer findITerm Y] $reset_branch

# A gate farther than the reach from the buffer takes rst_n through a branch of its own
# from the input buffer's net, so that the buffer drives no long wire (review E2's bank 0).
# A chain through a second buffer 70 um north of the first left bank 0's gates at -7.4 ps
# in the flat run. The branch's first cell's distance from the input net counts twice,
# since that wire slows every reset path of the partition.
set reach 50.0
set near {}
set far {}
foreach pin $reset_pins {
    if {[g7_distance [g7_inst_centre $buffer] [g7_centre [list $pin]]] <= $reach} {
        lappend near $pin
    } else {
        lappend far $pin
    }
}
foreach pin $near {
    g7_connect $pin $reset_branch
}
puts [format "g7: reset branch: %s from %s (%.1f um), %.1f um from the gates' middle, to %s" \
    [$buffer getName] [$input_net getName] $from_net [g7_distance [g7_inst_centre $buffer] $middle] \
    [join [lmap pin $near {[$pin getInst] getName}] ", "]]
if {[llength $far]} {
    set far_centre [g7_centre $far]
    set second ""
    set best 1e9
    foreach inst [g7_free_spares inv4] {
        set centre [g7_inst_centre $inst]
        set nearest 1e9
        foreach iterm $input_pins {
            set nearest [expr {min($nearest, [g7_distance $centre [g7_centre [list $iterm]]])}]
        }
        set cost [expr {2 * $nearest + [g7_distance $centre $far_centre]}]
        if {$cost < $best} {
            set best $cost
            set second $inst
            set second_from $nearest
        }
    }
    if {$second eq ""} {
        error "g7: no free INVx4 for the far reset branch"
    }
    # The far branch is a pair of inverters: the first, beside the input net, drives the
    # long wire, and the second, beside the far gates, gives their reset inputs a sharp
    # edge. A BUFx4 alone on 122 um of wire took 124 ps and left bank 0's OAI21 101 ps
    # (+8.2 ps in the flat run); a BUFx4 repeater in the wire's middle made it -32.6 ps.
    set far_rst [odb::dbNet_create [block] "g7_rst_far"]
    $far_rst setSigType SIGNAL
    g7_connect [$second findITerm A] $input_net
    g7_connect [$second findITerm Y] $far_rst
    set local ""
    set best 1e9
    foreach inst [g7_free_spares inv2] {
        set distance [g7_distance [g7_inst_centre $inst] $far_centre]
        if {$distance < $best} {
            set best $distance
            set local $inst
        }
    }
    if {$local eq ""} {
        error "g7: no free INVx2 beside the far gates"
    }
    set far_branch [odb::dbNet_create [block] "g7_rst_n_far"]
    $far_branch setSigType SIGNAL
    g7_connect [$local findITerm A] $far_rst
    g7_connect [$local findITerm Y] $far_branch
    puts [format "g7: far reset branch ends in %s, %.1f um from the far gates" [$local getName] $best]
    foreach pin $far {
        g7_connect $pin $far_branch
    }
    puts [format "g7: far reset branch: %s from %s (%.1f um), to %s (%.1f um)" \
        [$second getName] [$input_net getName] $second_from \
        [join [lmap pin $far {[$pin getInst] getName}] ", "] [g7_distance [g7_inst_centre $second] $far_centre]]
}
