# Netlist of a layout database for simulation, and the length of each scan chain in it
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
