# elko_orf ECOs on the frozen database

# An ECO starts from the routed database and leaves the frozen RTL and scripts alone.
# Its edits go in a script of their own, followed by an incremental global route,
# detailed routing of the touched nets and extraction. The partitions are fixed macros
# and no ECO of the top touches them.
set eco_spare_cells {}
set eco_locked_layers {}
