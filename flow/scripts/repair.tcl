# Timing repair on the placement, with ideal clocks
source flow/lib/flow.tcl
open_stage place

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use

# Cells that the repair keeps as they are, and that later stages may size again
set held_cells {}
if {[info exists repair_held_cells]} {
    foreach inst [[block] getInsts] {
        foreach pattern $repair_held_cells {
            if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_cells $inst
                break
            }
        }
    }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/repair_paths.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/repair_hold.txt
report_stage repair
save_stage repair
