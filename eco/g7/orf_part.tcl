# Partition settings of the G7 change: spare cells rewired in metal, nothing else
set eco_edit_script eco/g7/edit.tcl
set eco_metal_only 1
# Other nets' wires within this many microns of the edited nets' pins are held
set eco_hold_margin 3.0
