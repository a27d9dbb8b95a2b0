# Sign-off settings of the partition that its configurations share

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
# the cycle and outputs must be there 300 ps before the edge (*Elko-ORF plan*)
[[timing.port]]
name = ["*"]
input_ns = [0.04, 0.25]
output_ns = [0.0, 0.3]

# Power at the workload without the IR allowance of the eight SRAMs, which the
# specification's limits add (2.4 mW on each fakeram_256x64)
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 8 * 2.4"
max = 32

# Margins at every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Scan flops are swapped in and stitched by location in the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains by location after synthesis"
