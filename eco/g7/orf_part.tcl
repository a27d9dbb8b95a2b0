# Partition settings of the G7 change: spare cells rewired in metal, nothing else
set eco_edit_script eco/g7/edit.tcl
set eco_metal_only 1
# Every other net whose wires reach into the box round an edited net's pins, grown by this
# many microns, is held for the route
set eco_hold_margin 3.0
# The stage fails below the sign-off margins, since nothing repairs what the edit costs
set eco_setup_goal 20
set eco_hold_goal 8
