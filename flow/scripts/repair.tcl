# Timing repair on the placement, with ideal clocks
source flow/lib/flow.tcl
open_stage place

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use

estimate_parasitics -placement
set held_cells [hold_cells]
repair_timing -setup -setup_margin $setup_margin
release_cells $held_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/repair_paths.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/repair_hold.txt
report_stage repair
save_stage repair
