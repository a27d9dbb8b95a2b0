# Clock tree, then setup and hold repair at the slow and fast corners
source flow/lib/backend.tcl
open_corner_stage repair $timing_corners 0

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use

plain_instance_names

# Port buffers
# Every port that switches needs a buffer of its own, and placement left some ports
# straight on logic or on a register.
buffer_ports -inputs -outputs

# buffer_ports leaves out outputs that are constant in the functional mode, such as the
# top's scan outputs behind their AND with scan_mode, but those switch in shift.
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master getType] ne "CORE" || [string match {BUF*} [$master getName]] || [string match {TIE*} [$master getName]]} continue
    set buffer [insert_buffer -buffer_cell $scan_buffer -net [$net getName] \
        -buffer_name [string map {[ _ ] {}} [$bterm getName]]_port_buffer -net_name port_net]
    set_dont_touch $buffer
}
# buffer_ports also leaves out inputs that meet asynchronous clears, such as the top's
# rst_n, which the sign-off still wants behind a buffer of their own. A port buffer that
# drives asynchronous clears is kept from timing repair, which once removed rst_n's.
foreach port [all_inputs -no_clocks] {
    set net [[block] findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $scan_buffer -net [$net getName] \
            -buffer_name [string map {[ _ ] {}} [$net getName]]_port_buffer -net_name port_net]
        set_dont_touch $buffer
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        foreach out [$buffer getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach load [[$out getNet] getITerms] {
                if {[regexp {^(RESETN|SETN)$} [[$load getMTerm] getName]]} {
                    $buffer setDoNotTouch 1
                }
            }
        }
    }
}
detailed_placement

# Tree
set detached [detach_clock_pins $clock_detached_masters $clock_macro_pin]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
hang_on_register_tree $detached
detailed_placement
global_connect

# Budgets from the built tree
read_tree_constraints 1
estimate_parasitics -placement
report_corners tree $timing_corners
file delete $build_dir/cts_tree.txt
report_tree tree SS $build_dir/cts_tree.txt

# Repair
if {[info exists hold_pad_masters]} {
    pad_hold_at_pins $hold_pad_masters $hold_margin $hold_pad_buffer $hold_pad_step
    estimate_parasitics -placement
}
set held_cells [hold_cells]
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
release_cells $held_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded \
    > $build_dir/cts_hold.txt
report_corners cts $timing_corners
report_tree cts SS $build_dir/cts_tree.txt
report_tree cts FF $build_dir/cts_tree.txt
save_stage cts
