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

# Faults planted for the partition's floorplan and scan check (Netlist simulations, Planted
# faults). The -o option keeps make from placing the level again in the copy. The
# partition's faults that need the top's netlists are kept in the top's configuration.
[[fault]]
name = "part_scan_unstitched"
build = "make -f tests/faults/faults.mk odb SCRIPT=tests/faults/cut_scan.tcl DATABASE=build/orf_part/repair.odb 'INSTANCE=u_lsu_queue.head_valid*'"
command = "make orf_part-check -o build/orf_part/repair.odb"
says = "FAIL  scan_chains"
needs = ["build/orf_part/repair.odb"]

[[fault]]
name = "part_sram_turned"
build = "make -f tests/faults/faults.mk odb SCRIPT=tests/faults/place_instance.tcl DATABASE=build/orf_part/repair.odb 'INSTANCE=g_bank[1].g_sram[1].u_sram.u_ram' ORIENTATION=MY"
command = "make orf_part-check -o build/orf_part/repair.odb"
says = "FAIL  macro_orientation"
needs = ["build/orf_part/repair.odb"]
