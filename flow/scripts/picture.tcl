# Picture of a placed level: make passes BLOCK, BLOCK_DIR, DEF and IMAGE
source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl

read_lef $tech_lef
foreach vt $vt_order {
    read_lef [cell_lef $vt]
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
read_def $::env(DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible false
save_image -width 640 $::env(IMAGE)
