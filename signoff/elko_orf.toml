# Sign-off configuration of the top level
include = "signoff/elko_orf.limits.toml"
design = "designs/elko_orf.json"

[files]
synth = "build/elko_orf/synth.v"
def = "build/elko_orf/final.def"
gds = "build/elko_orf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elko_orf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elko_orf/shift.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/elko_orf/lanes_off.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "orf_part"
lef = "build/orf_part/views/orf_part.lef"
lib = { slow = "build/orf_part/views/orf_part_SS.lib", typical = "build/orf_part/views/orf_part_TT.lib", fast = "build/orf_part/views/orf_part_FF.lib" }

# Scan ports in every mode: chains 0 to 16 on clk, 17 on cfg_clk
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.455]

# The power acknowledge leaves a flop of the power controller
[[timing.port]]
name = ["pwr_ack"]
output_ns = [0.0, 0.455]

# Shift keeps the functional budgets of the other ports
[[timing.port]]
name = ["lr_*"]
modes = ["shift"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["op_*", "lsu_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["op_*", "lr_*", "lsu_*"]
modes = ["shift"]
output_ns = [0.0, 0.455]

# Scan flops are swapped in and stitched by location in the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the top's chains by location after synthesis"
