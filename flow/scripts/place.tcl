# Placement: global placement, chains by location, placement again, legal rows
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
open_stage scan

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use

global_placement -timing_driven -density $place_density

if {[info exists scan_chain_clocks]} {
    stitch_scan_chains $scan_chains $scan_max_length scan_in scan_out $scan_buffer $scan_chain_clocks \
        [lower_chain_lengths $partition_layout]
} else {
    stitch_scan_chains $scan_chains $scan_max_length scan_in scan_out $scan_buffer
}
global_connect
global_placement -incremental -timing_driven -density $place_density

# Spares go in after the chains are stitched, so that no spare flop joins a chain
insert_spares $spare_anchors $spare_groups

estimate_parasitics -placement
repair_design_every_mode read_constraints
detailed_placement
fix_spares
check_placement

report_stage place
save_stage place
