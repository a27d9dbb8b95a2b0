# Global and detailed routing, then repair on extracted wires
source flow/lib/backend.tcl
source $::env(BLOCK_DIR)/eco.tcl
open_corner_stage cts $timing_corners 1

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $layout_dont_use
set rules $platform_dir/rcx_patterns.rules
if {[info exists repair_area_per_period]} {
    value_period_over_area $repair_area_per_period
}

# Global route
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute $timing_corners

# Slew and load on the routed lengths, for a level that asks for it: timing repair
# leaves alone the nets that no timed path crosses.
if {[info exists route_slew_margin]} {
    repair_design_every_mode {read_tree_constraints 1} -slew_margin $route_slew_margin
}
set held_cells [hold_cells]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
release_cells $held_cells
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners groute-repair $timing_corners
write_db $build_dir/groute.odb

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair on extracted wires
repair_on_extracted_wires $route_rounds $route_setup_margin $route_hold_margin $rules
global_connect

extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -corner SS -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $build_dir/route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format full_clock_expanded \
    > $build_dir/route_hold.txt
report_corners route $timing_corners
save_stage route
