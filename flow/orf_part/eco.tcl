# orf_part ECOs on the frozen database

# An ECO starts from the routed database and leaves the frozen RTL and scripts alone.
# Its edits (resized cells, spare gates rewired, hold buffers) go in a script of their
# own, followed by an incremental global route, detailed routing of the touched nets
# and extraction. Cells that the edit does not touch stay LOCKED around legalization.
set eco_spare_cells {}
set eco_locked_layers {}
