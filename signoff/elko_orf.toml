# Sign-off configuration of the top level
include = ["signoff/elko_orf.limits.toml", "signoff/elko_orf.common.toml"]
design = "designs/elko_orf.json"

[files]
synth = "build/elko_orf/synth.v"
def = "build/elko_orf/final.def"
gds = "build/elko_orf/final.gds"

[[macro]]
name = "orf_part"
lef = "build/orf_part/views/orf_part.lef"
gds = "build/orf_part/final.gds"
lib = { slow = "build/orf_part/views/orf_part_SS.lib", typical = "build/orf_part/views/orf_part_TT.lib", fast = "build/orf_part/views/orf_part_FF.lib" }

# Faults planted for the project's own checks (Netlist simulations, Planted faults). The
# -o options keep make from writing a netlist or database again from the layout, and -B
# runs the flat session on the clean copy as well as on the fault.
[[fault]]
name = "part_scan_enable_tied"
build = "python3 tests/faults/netlist_fault.py build/netlist/orf_part_sim.v tie 'u_lsu_queue.head_valid*' SE 0"
command = "make scan-shift -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL chain"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v"]

[[fault]]
name = "part_register_gate_test_pin_tied"
build = "python3 tests/faults/netlist_fault.py build/netlist/orf_part_sim.v tie 'clockgate$_100' SE 0"
command = "make scan-shift -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL chain"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v"]

[[fault]]
name = "top_clock_gate_test_enable"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v tie 'g_part[2].u_gate.u_icg' SE 0"
command = "make scan-shift -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL chain 8:"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v"]

[[fault]]
name = "top_lsu_store_reset"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v drop-reset 'u_lsu.entry[0][522]*' rst_n"
command = "make reset-x -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL lsu_store:"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v"]

[[fault]]
name = "top_scan_out_gate_open"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v tie 'u_scan_gate.g_bit[5].u_gate' B 1"
command = "make power-cycle -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "unknown output (scan_out[5])"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v", "build/netlist/elko_orf_clamps.svh"]

# The power-cycle testbench bounds each wait at 400 cycles, so a clamp held open ends in
# its checks. The 60 s limit only guards against a hang.
[[fault]]
name = "top_clamp_open"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v tie-driver 'g_part[1].u_clamp.open' 1"
command = "timeout 60 make power-cycle -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL clamps closed before pwr_ack rose"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v", "build/netlist/elko_orf_clamps.svh"]

[[fault]]
name = "top_clamp_gate_open"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v tie 'g_part[1].u_clamp.g_bit[164].u_gate' B 1"
command = "make power-cycle -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "FAIL clamp gates at 0 while closed"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v", "build/netlist/elko_orf_clamps.svh"]

[[fault]]
name = "top_partition_reset_early"
build = "python3 tests/faults/netlist_fault.py build/netlist/elko_orf_sim.v connect u_part1 rst_n 'u_pwr.part_rst_n*' D"
command = "make power-cycle -o build/netlist/orf_part_sim.v -o build/netlist/elko_orf_sim.v"
says = "held 16, 15, 16, 16 partition clock edges"
needs = ["build/netlist/orf_part_sim.v", "build/netlist/elko_orf_sim.v", "build/netlist/elko_orf_clamps.svh"]

[[fault]]
name = "part_slow_output"
build = "python3 tests/faults/netlist_fault.py build/checks/orf_part.final.v swap-driver --depth 2 lsu_valid HB4xp67_ASAP7_75t_R"
command = "make -B flat-timing FLAT_MODES=func FLAT_CORNERS=SS PART_STAGE=final TOP_STAGE=final -o build/checks/orf_part.final.v -o build/checks/elko_orf.final.v"
says = "FAIL elko_orf.flat.setup.func.SS"
needs = ["build/checks/orf_part.final.v", "build/checks/elko_orf.final.v", "build/orf_part/final.spef", "build/elko_orf/final.spef"]

[[fault]]
name = "top_hold_buffers_removed"
build = "python3 tests/faults/netlist_fault.py build/checks/elko_orf.final.v bypass 'hold*' orf_part"
command = "make -B flat-mixed FLAT_MIXED=FF-SS FLAT_MIXED_MODES=func PART_STAGE=final TOP_STAGE=final -o build/checks/orf_part.final.v -o build/checks/elko_orf.final.v -o build/checks/flat/func.FF.log"
says = "FAIL elko_orf.flat.hold.func.FF-SS"
needs = ["build/checks/orf_part.final.v", "build/checks/elko_orf.final.v", "build/orf_part/final.spef", "build/elko_orf/final.spef"]

[[fault]]
name = "part_lvt_as_slvt"
build = "python3 tests/faults/netlist_fault.py build/checks/orf_part.final.v flavour L SL"
command = "make check-vt PART_STAGE=final TOP_STAGE=final -o build/checks/orf_part.final.v -o build/checks/elko_orf.final.v"
says = "FAIL orf_part.slvt.level"
needs = ["build/checks/orf_part.final.v", "build/checks/elko_orf.final.v"]

[[fault]]
name = "top_partition_moved"
build = "make -f tests/faults/faults.mk odb SCRIPT=tests/faults/place_instance.tcl DATABASE=build/elko_orf/repair.odb INSTANCE=u_part1 DISTANCE=-8"
command = "make elko_orf-check -o build/elko_orf/repair.odb"
says = "FAIL  channels"
needs = ["build/elko_orf/repair.odb", "build/orf_part/repair.def", "build/orf_part/views/orf_part.lef"]
