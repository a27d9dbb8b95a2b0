# Floorplan: outline, rows, tracks, macros, keep-outs, pins and taps
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
open_netlist

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [snap [expr {$die_width - $core_margin}] $core_x0 $site_width]
set core_y1 [snap [expr {$die_height - $core_margin}] $core_y0 $row_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

source $::env(BLOCK_DIR)/floorplan.tcl

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage floorplan
save_stage floorplan
