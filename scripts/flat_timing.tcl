# Flat timing of the top and its partitions, one mode and corner pair a session
source flow/lib/platform.tcl

set mode $::env(MODE)
set top_corner $::env(TOP_CORNER)
set part_corner $::env(PART_CORNER)
set out_dir $::env(OUT_DIR)
set top_tree $::env(TOP_TREE)
set mixed [expr {$top_corner ne $part_corner}]
set label [expr {$mixed ? "$top_corner-$part_corner" : $top_corner}]
set run $mode.$label
file mkdir $out_dir

# Libraries
# The partition's cells take the suffix _part in a mixed run, in the netlist and in a copy of
# their corner's libraries. The timer binds libraries to a whole scene, never to one
# instance, so distinct names are the only way to link the partitions to another corner.
proc part_copy {file} {
    set copy $::out_dir/libraries/[file rootname [file tail [string map {.gz ""} $file]]]_part.lib
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} {
        return $copy
    }
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set text [zlib gunzip $text]
    }
    regsub -all -line {^(\s*(?:library|cell)\s*\(\s*"?)(\w+)} $text {\1\2_part} text
    file mkdir [file dirname $copy]
    set channel [open $copy.[pid] wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

set all_macros {}
set all_vts {}
foreach level {orf_part elko_orf} {
    source flow/$level/setup.tcl
    foreach macro $macros {
        if {!([info exists hardened] && [dict exists $hardened $macro]) && $macro ni $all_macros} {
            lappend all_macros $macro
        }
    }
    foreach vt $vt_order {
        if {$vt ni $all_vts} {
            lappend all_vts $vt
        }
    }
}
foreach vt $all_vts {
    foreach lib [cell_libs $vt $top_corner] {
        read_liberty $lib
    }
    if {$mixed} {
        foreach lib [cell_libs $vt $part_corner] {
            read_liberty [part_copy $lib]
        }
    }
}
# The SRAMs have one typical view, which serves every corner
foreach macro $all_macros {
    read_liberty [macro_lib $macro]
}

# Netlists
set part_netlist $::env(PART_NETLIST)
if {$mixed} {
    set channel [open $part_netlist]
    set text [read $channel]
    close $channel
    regsub -all -line {^(\s*)(\w+_ASAP7_75t_(?:SL|L|R))(\s)} $text {\1\2_part\3} text
    set part_netlist $out_dir/${run}_orf_part.v
    set channel [open $part_netlist w]
    puts -nonewline $channel $text
    close $channel
}
read_verilog $part_netlist
read_verilog $::env(TOP_NETLIST)
link_design elko_orf
set partitions [get_cells -filter "ref_name == orf_part" *]

# Parasitics
if {$::env(PART_SPEF) ne ""} {
    foreach inst $partitions {
        read_spef -path [get_full_name $inst] $::env(PART_SPEF)
    }
    puts "parasitics: orf_part from $::env(PART_SPEF), on [llength $partitions] instances"
} else {
    puts "parasitics: none for orf_part ($::env(PART_STAGE)), its wires are not counted"
}
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    puts "parasitics: elko_orf from $::env(TOP_SPEF)"
} else {
    puts "parasitics: none for elko_orf ($::env(TOP_STAGE)), its wires are not counted"
}

# Constraints
# Before the top has a tree, the driving cell on a clock port would charge the whole
# unbuffered clock net to one buffer, so it is left out and the port gets a clock slew.
set port_reference {}
set reference_calls {}
proc read_constraints {} {
    if {!$::top_tree} {
        rename set_driving_cell set_driving_cell_kept
        proc set_driving_cell {args} {
            set clock_ports {}
            foreach clock [all_clocks] {
                foreach source [get_property $clock sources] {
                    lappend clock_ports [get_full_name $source]
                }
            }
            set others [lmap port [lindex $args end] {
                if {[get_full_name $port] in $clock_ports} continue
                set port
            }]
            if {[llength $others]} {
                set_driving_cell_kept {*}[lrange $args 0 end-1] $others
            }
        }
    }
    # The SDC sources the sign-off's at_mean_arrival, which counts the port delays from
    # the mean of every register in the session, the partitions' included. Once the top's
    # own reference is measured, we put it in place of that proc after every sourced file.
    if {[dict size $::port_reference]} {
        rename source source_kept
        proc source {args} {
            uplevel 1 [list source_kept {*}$args]
            proc ::at_mean_arrival {clock} {
                if {![dict exists $::port_reference $clock]} {
                    error "flat: no port register of the top on $clock to count its port delays from"
                }
                dict incr ::reference_calls $clock
                list -clock $clock -reference_pin [dict get $::port_reference $clock]
            }
        }
    }
    read_sdc constraints/elko_orf/$::mode.sdc
    if {[dict size $::port_reference]} {
        rename source {}
        rename source_kept source
    }
    if {!$::top_tree} {
        rename set_driving_cell {}
        rename set_driving_cell_kept set_driving_cell
    }
    set_propagated_clock [all_clocks]
}

proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Ideal top tree
# Until the top has its own tree, we take it as built to plan: balanced against the
# partitions' insertion delay at the top's corner. Every top sink of a clock that reaches
# the partitions gets that latency, the top's gates and buffers pass the clock with no
# delay, and each partition's own tree is timed from its clock pin.
set ideal_slew 20
proc ideal_top_tree {port insertion} {
    set sinks {}
    set reaches 0
    set drivers [get_ports $port]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            if {[get_property $load is_hierarchical]} {
                foreach inner [get_pins -quiet -of_objects [get_nets [get_full_name $load]] -filter "direction == input"] {
                    if {![get_property $inner is_hierarchical]} {
                        set_assigned_delay -net -from $driver -to $inner 0
                        set_assigned_transition $::ideal_slew $inner
                        set reaches 1
                    }
                }
                continue
            }
            set cell [get_property $load instance]
            set_assigned_transition $::ideal_slew $load
            if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set_assigned_delay -net -from $driver -to $load 0
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    set_assigned_delay -cell -from $load -to $out 0
                    lappend drivers $out
                }
            } else {
                lappend sinks $driver $load
            }
        }
    }
    foreach {driver load} $sinks {
        set_assigned_delay -net -from $driver -to $load [expr {$reaches ? $insertion : 0.0}]
    }
}

# Register clock pins of each partition and of the top
proc clock_pins {} {
    set parts {}
    set top {}
    foreach pin [all_registers -clock_pins] {
        # Spare flip-flops have their clock pin tied, so no clock reaches them
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set name [get_full_name $pin]
        set owner ""
        foreach inst $::partitions {
            if {[string match [get_full_name $inst]/* $name]} {
                set owner [get_full_name $inst]
            }
        }
        if {$owner eq ""} {
            lappend top $pin
        } else {
            dict lappend parts $owner $pin
        }
    }
    list $parts $top
}

# The first reading counts the port delays from the clock edge. They get their reference
# when the constraints are read again, after the top's port registers are measured.
set latency_file $out_dir/$mode.$top_corner.latency
set clock_tree_built 0
read_constraints
if {!$top_tree} {
    # The partitions' insertion delay is measured with the top's sinks at no latency
    set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
    if {$mixed} {
        if {![file exists $latency_file]} {
            error "flat: no $latency_file, so the plain $top_corner run must come first"
        }
        set channel [open $latency_file]
        set insertion [string trim [read $channel]]
        close $channel
    } else {
        foreach port $clock_ports {
            ideal_top_tree $port 0.0
        }
        lassign [clock_pins] part_clock_pins
        set insertion [mean [lmap pin [concat {*}[dict values $part_clock_pins]] {clock_arrival $pin}]]
        set channel [open $latency_file w]
        puts $channel $insertion
        close $channel
    }
    foreach port $clock_ports {
        ideal_top_tree $port $insertion
    }
    puts [format "clocks: no tree in the top yet, its sinks are taken at the partitions' insertion delay at %s, %.1f ps" \
        $top_corner $insertion]
}
set clock_tree_built 1
lassign [clock_pins] part_clock_pins top_clock_pins

# Clock latency at the boundary
# The registers on the top's port paths are judged by the sign-off's clocks check at each
# level. Here we show where the partitions' registers stand against them.
set port_pins {}
foreach pin [get_fanout -endpoints_only -from [all_inputs -no_clocks]] {
    lappend port_pins [get_full_name [get_property $pin instance]]
}
foreach pin [get_fanin -startpoints_only -to [all_outputs]] {
    lappend port_pins [get_full_name [get_property $pin instance]]
}
set port_registers [lsort -unique $port_pins]
set port_arrivals {}
foreach pin $top_clock_pins {
    if {[get_full_name [get_property $pin instance]] in $port_registers} {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            dict lappend port_arrivals [get_full_name [get_property $pin clocks]] $pin $arrival
        }
    }
}
set part_clocks [lsort -unique [lmap pin [concat {*}[dict values $part_clock_pins]] {get_full_name [get_property $pin clocks]}]]
set port_latency {}
foreach clock $part_clocks {
    if {[dict exists $port_arrivals $clock]} {
        lappend port_latency {*}[dict values [dict get $port_arrivals $clock]]
    }
}
set top_mean [mean $port_latency]
puts [format "latency %s: top port registers on %s %.1f ps (mean of %d)" $label [join $part_clocks ", "] $top_mean [llength $port_latency]]
dict for {inst pins} $part_clock_pins {
    set root [lindex [get_pins -quiet -of_objects [get_nets $inst/clk] -filter "direction == input && is_hierarchical == 0"] 0]
    set pin_arrival [expr {$root eq "" ? "" : [clock_arrival $root]}]
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    set arrivals [lsearch -all -inline -not -exact $arrivals ""]
    puts [format "latency %s: %s clock pin %s ps, registers %.1f to %.1f ps (mean %.1f), %+.1f ps against the top's port registers" \
        $label $inst [expr {$pin_arrival eq "" ? "-" : [format %.1f $pin_arrival]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
        [expr {[mean $arrivals] - $top_mean}]]
}

# Port delay reference
# Each clock's reference is the top's port register nearest their mean at the top's
# corner, as the sign-off measures the top alone.
dict for {clock arrivals} $port_arrivals {
    set clock_mean [mean [dict values $arrivals]]
    set ranked [lmap {pin arrival} $arrivals {
        list [expr {abs($arrival - $clock_mean)}] [get_full_name $pin] $pin $arrival
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin arrival
    dict set port_reference $clock $pin
    puts [format "reference %s: %s port delays count from %s at %.1f ps, the mean of the top's %d port registers is %.1f ps" \
        $label $clock $name $arrival [dict size $arrivals] $clock_mean]
}
read_constraints
if {![dict size $reference_calls]} {
    error "flat: constraints/elko_orf/$mode.sdc asked at_mean_arrival for no reference"
}
puts "reference $label: port delays read again, at_mean_arrival answered for [join [dict keys $reference_calls] {, }]"

# Slack
proc reported_number {command} {
    with_output_to_variable text $command
    if {[regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        return $value
    }
    error "flat: no figure in the report of '$command': [string trim $text]"
}

# Rows of signoff/pending without a level's name: each key with the figure that its
# reason starts with, if any. A listed item stays pending only at that figure or better,
# so that a path that gets worse still fails.
proc pending_keys {} {
    set keys {}
    if {![file exists signoff/pending]} {
        return $keys
    }
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
            set floor ""
            regexp {^\S+\s+([-+][0-9.]+) ps\M} $line -> floor
            lappend keys [list $key $floor]
        }
    }
    close $channel
    return $keys
}
set pending [pending_keys]

# Each side is judged against the top's own sign-off goal, the specification's margin
# (setup_slack_ns and hold_slack_ns in signoff/elko_orf.common.toml), not against zero
proc goal_margin {figure} {
    set channel [open signoff/elko_orf.common.toml]
    set text [read $channel]
    close $channel
    if {![regexp "figure = \"$figure\"\\s*\nmin = (\[0-9.\]+)" $text -> value]} {
        error "flat: no goal min for $figure in signoff/elko_orf.common.toml"
    }
    expr {$value * 1000.0}
}
set margins [dict create setup [goal_margin setup_slack_ns] hold [goal_margin hold_slack_ns]]

proc judge {key worst tns failing margin} {
    set listed 0
    foreach row $::pending {
        lassign $row pattern floor
        if {[string match $pattern $key] && ($floor eq "" || $worst >= $floor - 0.05)} {
            set listed 1
        }
    }
    if {$worst >= $margin} {
        set verdict PASS
    } elseif {$listed} {
        set verdict PEND
    } else {
        set verdict FAIL
    }
    puts [format "%s %s worst %.1f ps against a margin of %+.1f ps, TNS %.1f ps, %d failing endpoints" \
        $verdict $key $worst $margin $tns $failing]
    if {$listed && $verdict eq "PASS"} {
        puts "note: $key passes but is still listed in signoff/pending"
    }
}

# Worst slack, total and count of failing endpoints of the paths through some pins
proc through_slack {side pins} {
    with_output_to_variable text {report_checks -path_delay $side -through $pins \
        -group_path_count 100000 -endpoint_path_count 1 -format end}
    set worst ""
    set tns 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack state]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$state eq "VIOLATED"} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
    }
    list [expr {$worst eq "" ? 0.0 : $worst}] $tns $failing
}

set boundary [get_pins -of_objects $partitions -filter "name != clk"]
foreach {check side} {setup max hold min} {
    set worst [reported_number [list report_worst_slack -$side -digits 2]]
    set tns [reported_number [list report_tns -$side -digits 2]]
    set failing [sta::endpoint_violation_count $side]
    lassign [through_slack $side $boundary] boundary_worst boundary_tns boundary_failing
    judge elko_orf.flat.$check.$mode.$label $worst $tns $failing [dict get $margins $check]
    puts [format "info elko_orf.flat.%s.%s.%s boundary paths worst %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $check $mode $label $boundary_worst $boundary_tns $boundary_failing]
}

# Paths
set paths $out_dir/$run.paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded >> $paths
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded >> $paths
puts "paths: $paths"
