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
gds = "build/orf_part/final.gds"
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

[power]
# Each partition counts at its own sign-off's workload power (part-signoff-1), since
# its timing model carries none.
macro_mw = { orf_part = 44.9 }
# Bumps at a 50 um pitch, x = 20 + 50i and y = 29 + 50j um: VDD and VSS over the strip
# (j = 0), VDD_GPU and VSS over the partitions. Each bump feeds the M9 strap of its net
# under its 16 um pad at three points along the strap.
sources.VDD = [["M9", 17.58, 22.0], ["M9", 117.58, 22.0], ["M9", 217.58, 22.0], ["M9", 317.58, 22.0], ["M9", 17.58, 29.0], ["M9", 117.58, 29.0], ["M9", 217.58, 29.0], ["M9", 317.58, 29.0], ["M9", 17.58, 36.0], ["M9", 117.58, 36.0], ["M9", 217.58, 36.0], ["M9", 317.58, 36.0]]
sources.VDD_GPU = [["M9", 67.58, 72.0], ["M9", 167.564, 72.0], ["M9", 267.596, 72.0], ["M9", 367.58, 72.0], ["M9", 67.58, 79.0], ["M9", 167.564, 79.0], ["M9", 267.596, 79.0], ["M9", 367.58, 79.0], ["M9", 67.58, 86.0], ["M9", 167.564, 86.0], ["M9", 267.596, 86.0], ["M9", 367.58, 86.0], ["M9", 17.58, 122.0], ["M9", 117.564, 122.0], ["M9", 217.596, 122.0], ["M9", 317.58, 122.0], ["M9", 17.58, 129.0], ["M9", 117.564, 129.0], ["M9", 217.596, 129.0], ["M9", 317.58, 129.0], ["M9", 17.58, 136.0], ["M9", 117.564, 136.0], ["M9", 217.596, 136.0], ["M9", 317.58, 136.0], ["M9", 67.58, 172.0], ["M9", 167.564, 172.0], ["M9", 267.596, 172.0], ["M9", 367.58, 172.0], ["M9", 67.58, 179.0], ["M9", 167.564, 179.0], ["M9", 267.596, 179.0], ["M9", 367.58, 179.0], ["M9", 67.58, 186.0], ["M9", 167.564, 186.0], ["M9", 267.596, 186.0], ["M9", 367.58, 186.0], ["M9", 17.58, 222.0], ["M9", 117.564, 222.0], ["M9", 217.596, 222.0], ["M9", 317.58, 222.0], ["M9", 17.58, 229.0], ["M9", 117.564, 229.0], ["M9", 217.596, 229.0], ["M9", 317.58, 229.0], ["M9", 17.58, 236.0], ["M9", 117.564, 236.0], ["M9", 217.596, 236.0], ["M9", 317.58, 236.0]]
sources.VSS = [["M9", 73.83, 22.0], ["M9", 173.83, 22.0], ["M9", 273.83, 22.0], ["M9", 373.83, 22.0], ["M9", 73.83, 29.0], ["M9", 173.83, 29.0], ["M9", 273.83, 29.0], ["M9", 373.83, 29.0], ["M9", 73.83, 36.0], ["M9", 173.83, 36.0], ["M9", 273.83, 36.0], ["M9", 373.83, 36.0], ["M9", 23.83, 72.0], ["M9", 123.814, 72.0], ["M9", 223.846, 72.0], ["M9", 323.83, 72.0], ["M9", 23.83, 79.0], ["M9", 123.814, 79.0], ["M9", 223.846, 79.0], ["M9", 323.83, 79.0], ["M9", 23.83, 86.0], ["M9", 123.814, 86.0], ["M9", 223.846, 86.0], ["M9", 323.83, 86.0], ["M9", 73.83, 122.0], ["M9", 173.814, 122.0], ["M9", 273.846, 122.0], ["M9", 373.83, 122.0], ["M9", 73.83, 129.0], ["M9", 173.814, 129.0], ["M9", 273.846, 129.0], ["M9", 373.83, 129.0], ["M9", 73.83, 136.0], ["M9", 173.814, 136.0], ["M9", 273.846, 136.0], ["M9", 373.83, 136.0], ["M9", 23.83, 172.0], ["M9", 123.814, 172.0], ["M9", 223.846, 172.0], ["M9", 323.83, 172.0], ["M9", 23.83, 179.0], ["M9", 123.814, 179.0], ["M9", 223.846, 179.0], ["M9", 323.83, 179.0], ["M9", 23.83, 186.0], ["M9", 123.814, 186.0], ["M9", 223.846, 186.0], ["M9", 323.83, 186.0], ["M9", 73.83, 222.0], ["M9", 173.814, 222.0], ["M9", 273.846, 222.0], ["M9", 373.83, 222.0], ["M9", 73.83, 229.0], ["M9", 173.814, 229.0], ["M9", 273.846, 229.0], ["M9", 373.83, 229.0], ["M9", 73.83, 236.0], ["M9", 173.814, 236.0], ["M9", 273.846, 236.0], ["M9", 373.83, 236.0]]

# Reserved operation bits (doc/interface.rst, Operation format) are read by nothing
[[allow]]
what = "unread_input"
names = ["op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]"]
reason = "bits 63 to 41 of an operation are reserved and ignored by the specification"

# Clock-domain crossings: the power handshake, the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["pwr_rail_good", "pwr_req"]
reason = "asynchronous pins from the PMIC, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_target.acknowledge"]
reason = "the register port's four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.command_write", "u_cfg_port.command_data", "u_cfg_port.command_address"]
reason = "the request's command is held stable from before the request level rises until the acknowledge returns, and is taken in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_target.read_data"]
reason = "the read data is held stable while the acknowledge level is high, and is taken in the cfg_clk domain only after the synchronized acknowledge"

# The synchronizers' outputs fall with the pins through their asynchronous clear, so
# that the ready outputs close at once (review finding R7), and serve as the domains'
# synchronous resets. Only their assertion is asynchronous: a flop that sees it at an
# edge loads either its next state or its reset value, and its reset value at the next
# edge, while the release comes from the synchronizers' last stage.
[[crossing]]
scheme = "other"
modes = ["func", "lanes_off"]
from = ["rst_n", "cfg_rst_n"]
to = ["u_sequencer*", "u_lsu*", "u_cfg_target*", "u_cfg_port*", "u_lr*", "u_pwr*", "u_ureg*", "quiet_seen", "drained"]
reason = "assertion of the domains' synchronous resets through the reset synchronizers' asynchronous clear; the release is synchronized"

[[crossing]]
scheme = "reset"
modes = ["func", "lanes_off"]
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin reaches only its two-stage reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
reason = "in shift scan_mode bypasses the reset synchronizers, and the tester drives the resets as static data"
