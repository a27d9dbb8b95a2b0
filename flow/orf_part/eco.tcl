# orf_part settings after the clock tree: routing, fill and ECOs

## Routing
# Share of each layer's tracks that global routing keeps back for detailed routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_setup_margin 5
set route_hold_margin 5
set route_rounds 3

## Final
# Filler alone, since decap cells carry M1 obstructions that can break spacing to the
# wires already routed beside them. Each flavour needs its own filler to continue the
# implant of its neighbours.
set fill_masters {FILLER FILLERxp5}
set report_corners {SS FF TT}

## ECO
# An ECO starts from the routed database and leaves the frozen RTL and scripts alone.
# Its edits (resized cells, spare gates rewired, hold buffers) go in a script of their
# own, followed by an incremental global route, detailed routing of the touched nets
# and extraction. Cells that the edit does not touch stay LOCKED around legalization.
set eco_spare_cells {}
set eco_locked_layers {}
