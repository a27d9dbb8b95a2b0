# Sign-off configuration of the partition after the metal-only change G7 of release 1.3.1
include = ["signoff/orf_part.limits.toml", "signoff/orf_part.common.toml"]
design = "designs/orf_part_g7.json"

# The changed RTL's synthesis, so that equivalence proves the edit against it
[files]
synth = "build/eco/g7/synth.v"
def = "build/orf_part/g7.def"
gds = "build/orf_part/g7.gds"

[frozen]
start = "build/orf_part/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change connects spare cells of release 1.3 in metal, with every cell, port and the clock tree left as they were"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
