# Views of a hardened level for its parent: a timing model of one corner, and the abstract
source flow/lib/flow.tcl
# The hand-off of a functional ECO times a parent against the ECO'd level's views, named
# as a list of level and folder in HARDENED_VIEWS
if {[info exists ::env(HARDENED_VIEWS)]} {
    set hardened $::env(HARDENED_VIEWS)
}
set corner $::env(CORNER)
set stage $::env(VIEWS_FROM)
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# One corner a session, since a model written with several corners loaded takes the slow
# clock-to-output at every corner.
read_views $corner
read_db $build_dir/$stage.odb

# The ports' driving cells are left out, because the model would count the slow corner's
# buffer into every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

# A routed level is timed through its own clock tree on extracted wires, so that the
# model carries the real insertion delay at the clock pin. A placed one has no tree yet.
if {$stage ni {place repair cts}} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: $views_dir/${design}_$corner.lib from $stage"

if {$corner eq "SS"} {
    write_abstract_lef $views_dir/$design.lef
    puts "views: $views_dir/$design.lef"
}
