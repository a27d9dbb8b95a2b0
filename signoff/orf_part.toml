# Sign-off configuration of the partition
include = ["signoff/orf_part.limits.toml", "signoff/orf_part.common.toml"]
design = "designs/orf_part.json"

[files]
synth = "build/orf_part/synth.v"
def = "build/orf_part/final.def"
gds = "build/orf_part/final.gds"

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
