# Sign-off configuration of the partition
include = "signoff/orf_part.limits.toml"
design = "designs/orf_part.json"

[files]
synth = "build/orf_part/synth.v"
def = "build/orf_part/final.def"
gds = "build/orf_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orf_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orf_part/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The partition's pins face top flops across the strip: inputs arrive 250 ps into
# the cycle and outputs must be there 300 ps before the edge (doc/plan.rst)
[[timing.port]]
name = ["*"]
input_ns = [0.04, 0.25]
output_ns = [0.0, 0.3]

# Scan flops are swapped in and stitched by location in the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains by location after synthesis"
