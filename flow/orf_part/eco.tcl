# orf_part settings after the clock tree: routing, fill and ECOs

## Routing
# Share of each layer's tracks that global routing keeps back for detailed routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
# Routed repair aims well above zero, because the FMA's tree paths lost 10 ps to a
# placement that moved with the arbiter change; the margins cost 1.2% more cells.
set route_setup_margin 40
set route_hold_margin 12
set route_rounds 3

## Final
# Filler alone, since decap cells carry M1 obstructions that can break spacing to the
# wires already routed beside them. Each flavour needs its own filler to continue the
# implant of its neighbours.
set fill_masters {FILLER FILLERxp5}
set report_corners {SS FF TT}

## ECO
# An ECO starts from the final database and leaves the frozen RTL and scripts alone.
# A later change goes in an edit script of its own (resized cells, spare gates rewired,
# hold buffers), named here and sourced before the repairs, with its path from the top
# of the repository. Empty, the stage repairs what the final database misses, if
# anything.
set eco_edit_script {}
