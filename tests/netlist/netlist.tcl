# Netlist of a layout database for simulation, the length of each scan chain in it and
# the clamp gates behind the partition outputs
source flow/scripts/write_netlist.tcl

# Cells that a chain may pass between two flops: hold buffers, the port's scan buffer,
# and in the top the clamp gates in front of scan_out
proc passes_chain {master} {
    regexp {^(BUF|HB|INV|CKINV|AND2)} $master
}

# Lengths of the chains inside a hardened level, from its own chain file
set lower {}
if {[info exists ::env(LOWER_CHAINS)] && $::env(LOWER_CHAINS) ne ""} {
    set file [open $::env(LOWER_CHAINS)]
    while {[gets $file line] >= 0} {
        lassign $line chain flops inversions
        dict set lower $chain [list $flops $inversions]
    }
    close $file
}

# Next stop of a chain from a net, searched breadth first through the cells above:
# a flop's SI, a hardened level's scan_in pin or the chain's own scan_out port.
# Returns the kind, the object and the inverters passed on the way.
proc next_stop {net end} {
    set front [list [list $net 0]]
    set seen {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set deeper {}
        foreach item $front {
            lassign $item net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $end} {
                    return [list end $bterm $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list flop $inst $inversions]
                }
                if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    return [list block [list $inst $index] $inversions]
                }
                if {![passes_chain [$master getName]] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set step [regexp {^(CK)?INV} [$master getName]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend deeper [list [$out getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
        set front $deeper
    }
    return [list none {} 0]
}

# Walk every chain from scan_in to scan_out. A broken chain is written with length -1.
set out [open $::env(CHAINS) w]
for {set chain 0} {[[block] findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set end "scan_out\[$chain\]"
    set flops 0
    set inversions 0
    while 1 {
        lassign [next_stop $net $end] kind object passed
        incr inversions $passed
        switch $kind {
            flop {
                incr flops
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            block {
                lassign $object inst index
                lassign [dict get $lower $index] inner_flops inner_inversions
                incr flops $inner_flops
                incr inversions $inner_inversions
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            end break
            default {
                puts "chains: chain $chain breaks after $flops flops"
                set flops -1
                break
            }
        }
    }
    puts $out [list $chain $flops [expr {$inversions % 2}]]
    puts "chains: chain $chain holds $flops flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $out

# Clamp gates behind every output of the hardened partitions, as Verilog references for
# the power-cycle testbench. An output may pass buffers on its way, and any other load,
# or a port, is listed as unclamped.
if {[info exists ::env(CLAMPS)] && $::env(CLAMPS) ne ""} {
    set gates {}
    set unclamped {}
    set outputs 0
    foreach part [instances_of $::env(PARTITION)] {
        foreach iterm [$part getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            incr outputs
            set output "[$part getName].[[$iterm getMTerm] getName]"
            set reached 0
            set unclamped_before [llength $unclamped]
            set front [list [$iterm getNet]]
            while {[llength $front]} {
                set front [lassign $front net]
                if {[llength [$net getBTerms]]} {
                    lappend unclamped "$output (port)"
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [[$inst getMaster] getName]
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal]} {
                            set driven $pin
                        }
                    }
                    if {[regexp {^(BUF|HB)} $master]} {
                        lappend front [$driven getNet]
                    } elseif {[regexp {^AND2x} $master]} {
                        lappend gates [list $output [string map {\\ ""} [$inst getName]] [[$driven getMTerm] getName]]
                        incr reached
                    } else {
                        lappend unclamped "$output ($master [string map {\\ ""} [$inst getName]])"
                    }
                }
            }
            if {!$reached && [llength $unclamped] == $unclamped_before} {
                lappend unclamped "$output (no gate)"
            }
        }
    }

    set out [open $::env(CLAMPS) w]
    puts $out "// Clamp gates of $::env(BLOCK) from $::env(DATABASE), written by tests/netlist/netlist.tcl"
    puts $out "localparam int CLAMPED_OUTPUTS = $outputs;"
    puts $out "localparam int CLAMP_GATES = [llength $gates];"
    puts $out "localparam string UNCLAMPED = \"[join $unclamped {, }]\";"
    puts $out "wire \[CLAMP_GATES-1:0\] clamp_output;"
    set index 0
    foreach gate $gates {
        lassign $gate output name pin
        if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            set name "\\$name "
        }
        puts $out "assign clamp_output\[$index\] = dut.$name.$pin;"
        incr index
    }
    puts $out "string clamp_names \[CLAMP_GATES\] = '\{"
    puts $out "  [join [lmap gate $gates {format {"%s at %s"} {*}[lrange $gate 0 1]}] ",\n  "]"
    puts $out "\};"
    close $out
    puts "clamps: [llength $gates] gates on $outputs outputs of $::env(PARTITION), [llength $unclamped] unclamped"
}
