# Power grid: rails, straps and the macros' connections
source flow/lib/flow.tcl
open_stage floorplan

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $supply_net -ground $ground_net

# Standard-cell grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
}
foreach strap [list $strap_v $strap_h] {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
set layers [concat $rail_layers [lindex $strap_v 0] [lindex $strap_h 0]]
for {set i 1} {$i < [llength $layers]} {incr i} {
    set pair [lrange $layers [expr {$i - 1}] $i]
    if {[dict exists $grid_cut_pitch $pair]} {
        add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $grid_cut_pitch $pair]
    } else {
        add_pdn_connect -grid core -layers $pair
    }
}

# Macro grid
# The SRAMs' horizontal M4 stripes join the vertical straps above them.
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macros \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers [list $macro_supply_layer [lindex $strap_v 0]]

pdngen

report_stage pdn
save_stage pdn
