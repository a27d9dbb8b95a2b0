# Floorplan: outline, rows, tracks, macros, keep-outs, pins and taps
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
open_netlist

set core_x0 $core_margin
set core_y0 $core_margin

# A parent level is as wide as its row of partitions, which stand over a strip of its own.
# The core is the strip, whose rows end below the partitions.
if {[info exists partition]} {
    set master [[ord::get_db] findMaster $partition]
    set count [llength [instances_of $partition]]
    set partition_width [expr {[$master getWidth] / double([[block] getDbUnitsPerMicron])}]
    set partition_height [expr {[$master getHeight] / double([[block] getDbUnitsPerMicron])}]
    set die_width [expr {$count * $partition_width + ($count - 1) * $partition_gap}]
    set die_height [expr {$partition_height + $strip_height}]
}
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
