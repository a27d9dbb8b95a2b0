# Constraints of one mode and corner as the timer holds them on the routed level
source flow/lib/flow.tcl
# The hand-off of a functional ECO times a parent against the ECO'd level's views, named
# as a list of level and folder in HARDENED_VIEWS
if {[info exists ::env(HARDENED_VIEWS)]} {
    set hardened $::env(HARDENED_VIEWS)
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
read_views $corner
read_db $::env(DATABASE)

# Mode constraints, kept as they are set
# Read before clock_tree_built is set, the sign-off's SDC procedure gives no reference
# pin, so every port budget counts from its clock's edge. Port delays and path delays are
# also kept here, to be set again once the tree's arrivals are known.
set recorded {}
set kept {set_input_delay set_output_delay set_max_delay set_min_delay}
foreach command $kept {
    rename $command ${command}_as_read
    proc $command {args} "lappend ::recorded \[list $command \$args\]\n${command}_as_read {*}\$args"
}
read_sdc constraints/$design/$mode.sdc
foreach command $kept {
    rename $command {}
    rename ${command}_as_read $command
}
source $platform_dir/setRC.tcl

# Routed tree
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set clock_tree_built 1

# The delay value, the options and the objects of a recorded command
proc parse_words {command words} {
    set parsed [dict create value "" value_index -1 clock "" sides {} flags {} from {} to {} objects {}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock - -from - -to {
                incr index
                dict set parsed [string range $word 1 end] [lindex $words $index]
            }
            -max - -min {
                dict lappend parsed sides [string range $word 1 end]
            }
            -rise - -fall - -ignore_clock_latency - -add_delay {
                dict lappend parsed flags $word
            }
            default {
                if {[dict get $parsed value] eq "" && [string is double -strict $word]} {
                    dict set parsed value $word
                    dict set parsed value_index $index
                } elseif {[string index $word 0] eq "-"} {
                    error "handoff: $command $word in the $::mode constraints can't be resolved to a number"
                } else {
                    dict set parsed objects $word
                }
            }
        }
    }
    return $parsed
}

proc is_port {object} {
    return [expr {![catch {get_property $object direction}]}]
}

# Budgets from the reference register
# The project's constraints count each port budget from its clock's arrival at the
# register nearest the mean arrival of the level's registers, taken as a reference pin:
# the late arrival for setup and the early one for hold. Those arrivals are put into the
# numbers here, so the file needs neither the sign-off's SDC procedure nor a reference
# pin. An output's budget is what the outside register needs before its edge, so the
# arrival that its check compares with is taken off: the early one for setup, the late
# one for hold.
set reference [dict create]
set budgets [dict create]
set output_reference [dict create]
foreach entry $recorded {
    lassign $entry command words
    if {$command ni {set_input_delay set_output_delay}} continue
    set parsed [parse_words $command $words]
    set clock [dict get $parsed clock]
    set sides [dict get $parsed sides]
    if {$clock eq "" || [llength $sides] != 1} {
        error "handoff: every $command in the $mode constraints needs a clock and one of -max and -min"
    }
    set clock [get_name [get_clocks $clock]]
    set side [lindex $sides 0]
    set value [dict get $parsed value]
    set objects [dict get $parsed objects]

    if {![dict exists $reference $clock]} {
        set pin [lindex [at_mean_arrival $clock] 3]
        if {$pin eq ""} {
            error "handoff: $clock has no tree to count from in $mode"
        }
        set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        dict set reference $clock pin [get_full_name $pin]
        dict set reference $clock max [expr {[get_property $pin arrival_max_rise] - $edge}]
        dict set reference $clock min [expr {[get_property $pin arrival_min_rise] - $edge}]
        dict set reference $clock mean [mean_clock_arrival $clock]
    }
    if {$command eq "set_input_delay"} {
        set direction input
        set arrival [dict get $reference $clock $side]
        set resolved [expr {$value + $arrival}]
    } else {
        set direction output
        set arrival [dict get $reference $clock [expr {$side eq "max" ? "min" : "max"}]]
        set resolved [expr {$value - $arrival}]
        foreach port $objects {
            dict set output_reference [get_full_name $port] $side $arrival
        }
    }
    $command {*}[lreplace $words [dict get $parsed value_index] [dict get $parsed value_index] $resolved]
    dict update budgets [list $direction $clock $side $value] totals {
        lassign [expr {[info exists totals] ? $totals : [list $resolved 0]}] written count
        set totals [list $written [expr {$count + [llength $objects]}]]
    }
}

# Bounds that ignore the clocks
# A set_max_delay or set_min_delay with -ignore_clock_latency from a port takes an output's
# delay as it stands, without the reference arrival that the output delay now holds. The
# paths from such a port to a clocked output get a bound of their own, less that arrival,
# so that they keep the budget that the project's constraints give them. Bounds between
# clocks are left as they are, and the check at the end shows whether a port path
# crosses one.
set bounds {}
set added {}
foreach entry $recorded {
    lassign $entry command words
    if {$command ni {set_max_delay set_min_delay}} continue
    set parsed [parse_words $command $words]
    if {"-ignore_clock_latency" ni [dict get $parsed flags]} continue
    set from [dict get $parsed from]
    if {![llength $from] || [llength [dict get $parsed to]] || 0 in [lmap object $from {is_port $object}]} continue
    set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
    foreach start $from {
        set reached [dict create]
        foreach endpoint [get_fanout -endpoints_only -from $start] {
            set name [get_full_name $endpoint]
            if {[is_port $endpoint] && [dict exists $output_reference $name $side]} {
                dict lappend reached [dict get $output_reference $name $side] $endpoint
            }
        }
        dict for {arrival outputs} $reached {
            set outputs [lsort -unique $outputs]
            set bound [expr {[dict get $parsed value] - $arrival}]
            $command -ignore_clock_latency -from $start -to $outputs $bound
            lappend added [list [expr {$side eq "max" ? "-setup" : "-hold"}] $start $outputs]
            lappend bounds [format "#   %s -ignore_clock_latency %.1f ps from %s to %s written as %.1f ps" \
                $command [dict get $parsed value] [get_full_name $start] \
                [join [lsort [lmap port $outputs {get_full_name $port}]] " "] $bound]
        }
    }
}

# Worst slack of every input, and of every output by the clock that launches its paths
proc port_slacks {} {
    set slacks {}
    foreach {direction ports option} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
        foreach port $ports {
            foreach side {max min} {
                foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
                    set key [list $direction [get_full_name $port] $side]
                    if {$direction eq "output"} {
                        set clock [get_property $path startpoint_clock]
                        lappend key [expr {[llength $clock] ? [get_name $clock] : "none"}]
                    }
                    set slack [get_property $path slack]
                    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                        dict set slacks $key $slack
                    }
                }
            }
        }
    }
    return $slacks
}
set written [port_slacks]

# Written file
set scratch $sdc.written
write_sdc $scratch
set input [open $scratch]
set body [read $input]
close $input
file delete $scratch
foreach pattern {-reference_pin {^\s*source\s} at_mean_arrival} {
    if {[regexp -line -- $pattern $body]} {
        error "handoff: the written constraints still hold $pattern"
    }
}

set output [open $sdc w]
puts $output "# $design, mode $mode, corner $corner, from the routed database with clocks propagated"
puts $output "# through its tree on extracted wires. The project's constraints count each port budget"
puts $output "# from its clock's arrival at a reference register, late for an input's setup and early"
puts $output "# for its hold, the other way round for an output. Here that arrival is already in every"
puts $output "# delay, which counts from the clock's edge at the port."
dict for {clock times} $reference {
    puts $output [format "#   %s at %s: late %.1f ps, early %.1f ps (mean of its registers %.1f ps)" \
        $clock [dict get $times pin] [dict get $times max] [dict get $times min] [dict get $times mean]]
}
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -real -index 3 [dict keys $budgets]]]]] {
    lassign $key direction clock side value
    lassign [dict get $budgets $key] resolved count
    puts $output [format "#   %-6s -%s %7.1f ps on %-7s written as %7.1f ps, %d %s" \
        $direction $side $value $clock $resolved $count [expr {$count == 1 ? "port" : "ports"}]]
}
foreach line $bounds {
    puts $output $line
}
puts -nonewline $output $body
close $output

dict for {clock times} $reference {
    puts [format "handoff: %s %s %s, %s budgets count from %s, late %.1f ps, early %.1f ps" \
        $design $mode $corner $clock [dict get $times pin] [dict get $times max] [dict get $times min]]
}

# Held against the project's constraints
# Every port is timed again with the project's own file, read anew now that
# clock_tree_built is set, so that its budgets take the reference pin. The bounds added
# above are taken back first. The written file must never time a port path better.
# Output paths may come out worse, because there they lose the credit for the clock path
# that the launching register shares with the reference register.
foreach bound $added {
    lassign $bound side from outputs
    unset_path_exceptions $side -from $from -to $outputs
}
read_sdc constraints/$design/$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set project [port_slacks]

set missing 0
set looser 0
set same 0
set worse 0
set worst 0.0
dict for {direction label} {input inputs output outputs} {
    set least ""
    dict for {key slack} $written {
        if {[lindex $key 0] ne $direction} continue
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
        if {![dict exists $project $key]} {
            incr missing
            puts "handoff: $key is timed here but not with the project's constraints"
            continue
        }
        set gap [expr {[dict get $project $key] - $slack}]
        if {$gap < -0.01} {
            incr looser
            puts [format "handoff: %s has %.1f ps here, %.1f ps with the project's constraints" \
                $key $slack [dict get $project $key]]
        } elseif {$gap > 0.01} {
            incr worse
            set worst [expr {max($worst, $gap)}]
        } else {
            incr same
        }
    }
    puts [format "handoff: %s %s %s, least slack of the %s %s ps" \
        $design $mode $corner $label [expr {$least eq "" ? "none" : [format %.1f $least]}]]
}
dict for {key slack} $project {
    if {![dict exists $written $key]} {
        incr missing
        puts "handoff: $key is timed with the project's constraints but not here"
    }
}
set tally [format "%d the same, %d worse by up to %.1f ps, %d better, %d timed on one side only" \
    $same $worse $worst $looser $missing]
puts "handoff: $design $mode $corner, port paths against the project's constraints: $tally"
if {$looser || $missing} {
    file delete $sdc
    error "handoff: the written constraints of $mode at $corner time the ports otherwise than the project's"
}
