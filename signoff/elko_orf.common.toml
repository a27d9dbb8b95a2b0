# Sign-off settings of the top level that its configurations share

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

# Scan ports in every mode: chains 0 to 16 on clk, 17 on cfg_clk
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.41]

# scan_en switches between shift and capture, and is timed in shift from the tester's
# 4 ns into the 10 ns cycle; the other modes hold it at 0
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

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
# Each partition counts at its own sign-off's workload power plus the 8 x 2.4 mW that the
# specification's limits add to its bank SRAMs for IR (20.689 + 19.2 mW, part-signoff-12),
# since its timing model carries none. The limits add 3.9 mW to each load-return SRAM and
# 1.4 mW to each uniform SRAM (*Elko-ORF plan*, section SRAM power).
macro_mw = { orf_part = 39.889 }
# Bumps at a 50 um pitch, x = 20 + 50i and y = 29 + 50j um: VDD and VSS over the strip
# (j = 0), VDD_GPU and VSS over the partitions. Each bump feeds every M9 strap of its net
# that lies wholly under its 16 um pad, at three points along the strap. The lines are
# printed by scripts/bump_sources.py.
sources.VDD = [["M9", 17.58, 22.0], ["M9", 17.58, 29.0], ["M9", 17.58, 36.0], ["M9", 23.83, 22.0], ["M9", 23.83, 29.0], ["M9", 23.83, 36.0], ["M9", 117.58, 22.0], ["M9", 117.58, 29.0], ["M9", 117.58, 36.0], ["M9", 123.83, 22.0], ["M9", 123.83, 29.0], ["M9", 123.83, 36.0], ["M9", 217.58, 22.0], ["M9", 217.58, 29.0], ["M9", 217.58, 36.0], ["M9", 223.83, 22.0], ["M9", 223.83, 29.0], ["M9", 223.83, 36.0], ["M9", 317.58, 22.0], ["M9", 317.58, 29.0], ["M9", 317.58, 36.0], ["M9", 323.83, 22.0], ["M9", 323.83, 29.0], ["M9", 323.83, 36.0]]
sources.VDD_GPU = [["M9", 67.58, 72.0], ["M9", 67.58, 79.0], ["M9", 67.58, 86.0], ["M9", 73.83, 72.0], ["M9", 73.83, 79.0], ["M9", 73.83, 86.0], ["M9", 167.58, 72.0], ["M9", 167.58, 79.0], ["M9", 167.58, 86.0], ["M9", 173.83, 72.0], ["M9", 173.83, 79.0], ["M9", 173.83, 86.0], ["M9", 267.58, 72.0], ["M9", 267.58, 79.0], ["M9", 267.58, 86.0], ["M9", 273.83, 72.0], ["M9", 273.83, 79.0], ["M9", 273.83, 86.0], ["M9", 367.58, 72.0], ["M9", 367.58, 79.0], ["M9", 367.58, 86.0], ["M9", 373.83, 72.0], ["M9", 373.83, 79.0], ["M9", 373.83, 86.0], ["M9", 17.58, 122.0], ["M9", 17.58, 129.0], ["M9", 17.58, 136.0], ["M9", 23.83, 122.0], ["M9", 23.83, 129.0], ["M9", 23.83, 136.0], ["M9", 117.58, 122.0], ["M9", 117.58, 129.0], ["M9", 117.58, 136.0], ["M9", 123.83, 122.0], ["M9", 123.83, 129.0], ["M9", 123.83, 136.0], ["M9", 217.58, 122.0], ["M9", 217.58, 129.0], ["M9", 217.58, 136.0], ["M9", 223.83, 122.0], ["M9", 223.83, 129.0], ["M9", 223.83, 136.0], ["M9", 317.58, 122.0], ["M9", 317.58, 129.0], ["M9", 317.58, 136.0], ["M9", 323.83, 122.0], ["M9", 323.83, 129.0], ["M9", 323.83, 136.0], ["M9", 67.58, 172.0], ["M9", 67.58, 179.0], ["M9", 67.58, 186.0], ["M9", 73.83, 172.0], ["M9", 73.83, 179.0], ["M9", 73.83, 186.0], ["M9", 167.58, 172.0], ["M9", 167.58, 179.0], ["M9", 167.58, 186.0], ["M9", 173.83, 172.0], ["M9", 173.83, 179.0], ["M9", 173.83, 186.0], ["M9", 267.58, 172.0], ["M9", 267.58, 179.0], ["M9", 267.58, 186.0], ["M9", 273.83, 172.0], ["M9", 273.83, 179.0], ["M9", 273.83, 186.0], ["M9", 367.58, 172.0], ["M9", 367.58, 179.0], ["M9", 367.58, 186.0], ["M9", 373.83, 172.0], ["M9", 373.83, 179.0], ["M9", 373.83, 186.0], ["M9", 17.58, 222.0], ["M9", 17.58, 229.0], ["M9", 17.58, 236.0], ["M9", 23.83, 222.0], ["M9", 23.83, 229.0], ["M9", 23.83, 236.0], ["M9", 117.58, 222.0], ["M9", 117.58, 229.0], ["M9", 117.58, 236.0], ["M9", 123.83, 222.0], ["M9", 123.83, 229.0], ["M9", 123.83, 236.0], ["M9", 217.58, 222.0], ["M9", 217.58, 229.0], ["M9", 217.58, 236.0], ["M9", 223.83, 222.0], ["M9", 223.83, 229.0], ["M9", 223.83, 236.0], ["M9", 317.58, 222.0], ["M9", 317.58, 229.0], ["M9", 317.58, 236.0], ["M9", 323.83, 222.0], ["M9", 323.83, 229.0], ["M9", 323.83, 236.0]]
sources.VSS = [["M9", 64.455, 22.0], ["M9", 64.455, 29.0], ["M9", 64.455, 36.0], ["M9", 70.705, 22.0], ["M9", 70.705, 29.0], ["M9", 70.705, 36.0], ["M9", 76.955, 22.0], ["M9", 76.955, 29.0], ["M9", 76.955, 36.0], ["M9", 164.455, 22.0], ["M9", 164.455, 29.0], ["M9", 164.455, 36.0], ["M9", 170.705, 22.0], ["M9", 170.705, 29.0], ["M9", 170.705, 36.0], ["M9", 176.955, 22.0], ["M9", 176.955, 29.0], ["M9", 176.955, 36.0], ["M9", 264.455, 22.0], ["M9", 264.455, 29.0], ["M9", 264.455, 36.0], ["M9", 270.705, 22.0], ["M9", 270.705, 29.0], ["M9", 270.705, 36.0], ["M9", 276.955, 22.0], ["M9", 276.955, 29.0], ["M9", 276.955, 36.0], ["M9", 364.455, 22.0], ["M9", 364.455, 29.0], ["M9", 364.455, 36.0], ["M9", 370.705, 22.0], ["M9", 370.705, 29.0], ["M9", 370.705, 36.0], ["M9", 376.955, 22.0], ["M9", 376.955, 29.0], ["M9", 376.955, 36.0], ["M9", 14.455, 72.0], ["M9", 14.455, 79.0], ["M9", 14.455, 86.0], ["M9", 20.705, 72.0], ["M9", 20.705, 79.0], ["M9", 20.705, 86.0], ["M9", 26.955, 72.0], ["M9", 26.955, 79.0], ["M9", 26.955, 86.0], ["M9", 114.455, 72.0], ["M9", 114.455, 79.0], ["M9", 114.455, 86.0], ["M9", 120.705, 72.0], ["M9", 120.705, 79.0], ["M9", 120.705, 86.0], ["M9", 126.955, 72.0], ["M9", 126.955, 79.0], ["M9", 126.955, 86.0], ["M9", 214.455, 72.0], ["M9", 214.455, 79.0], ["M9", 214.455, 86.0], ["M9", 220.705, 72.0], ["M9", 220.705, 79.0], ["M9", 220.705, 86.0], ["M9", 226.955, 72.0], ["M9", 226.955, 79.0], ["M9", 226.955, 86.0], ["M9", 314.455, 72.0], ["M9", 314.455, 79.0], ["M9", 314.455, 86.0], ["M9", 320.705, 72.0], ["M9", 320.705, 79.0], ["M9", 320.705, 86.0], ["M9", 326.955, 72.0], ["M9", 326.955, 79.0], ["M9", 326.955, 86.0], ["M9", 64.455, 122.0], ["M9", 64.455, 129.0], ["M9", 64.455, 136.0], ["M9", 70.705, 122.0], ["M9", 70.705, 129.0], ["M9", 70.705, 136.0], ["M9", 76.955, 122.0], ["M9", 76.955, 129.0], ["M9", 76.955, 136.0], ["M9", 164.455, 122.0], ["M9", 164.455, 129.0], ["M9", 164.455, 136.0], ["M9", 170.705, 122.0], ["M9", 170.705, 129.0], ["M9", 170.705, 136.0], ["M9", 176.955, 122.0], ["M9", 176.955, 129.0], ["M9", 176.955, 136.0], ["M9", 264.455, 122.0], ["M9", 264.455, 129.0], ["M9", 264.455, 136.0], ["M9", 270.705, 122.0], ["M9", 270.705, 129.0], ["M9", 270.705, 136.0], ["M9", 276.955, 122.0], ["M9", 276.955, 129.0], ["M9", 276.955, 136.0], ["M9", 364.455, 122.0], ["M9", 364.455, 129.0], ["M9", 364.455, 136.0], ["M9", 370.705, 122.0], ["M9", 370.705, 129.0], ["M9", 370.705, 136.0], ["M9", 376.955, 122.0], ["M9", 376.955, 129.0], ["M9", 376.955, 136.0], ["M9", 14.455, 172.0], ["M9", 14.455, 179.0], ["M9", 14.455, 186.0], ["M9", 20.705, 172.0], ["M9", 20.705, 179.0], ["M9", 20.705, 186.0], ["M9", 26.955, 172.0], ["M9", 26.955, 179.0], ["M9", 26.955, 186.0], ["M9", 114.455, 172.0], ["M9", 114.455, 179.0], ["M9", 114.455, 186.0], ["M9", 120.705, 172.0], ["M9", 120.705, 179.0], ["M9", 120.705, 186.0], ["M9", 126.955, 172.0], ["M9", 126.955, 179.0], ["M9", 126.955, 186.0], ["M9", 214.455, 172.0], ["M9", 214.455, 179.0], ["M9", 214.455, 186.0], ["M9", 220.705, 172.0], ["M9", 220.705, 179.0], ["M9", 220.705, 186.0], ["M9", 226.955, 172.0], ["M9", 226.955, 179.0], ["M9", 226.955, 186.0], ["M9", 314.455, 172.0], ["M9", 314.455, 179.0], ["M9", 314.455, 186.0], ["M9", 320.705, 172.0], ["M9", 320.705, 179.0], ["M9", 320.705, 186.0], ["M9", 326.955, 172.0], ["M9", 326.955, 179.0], ["M9", 326.955, 186.0], ["M9", 64.455, 222.0], ["M9", 64.455, 229.0], ["M9", 64.455, 236.0], ["M9", 70.705, 222.0], ["M9", 70.705, 229.0], ["M9", 70.705, 236.0], ["M9", 76.955, 222.0], ["M9", 76.955, 229.0], ["M9", 76.955, 236.0], ["M9", 164.455, 222.0], ["M9", 164.455, 229.0], ["M9", 164.455, 236.0], ["M9", 170.705, 222.0], ["M9", 170.705, 229.0], ["M9", 170.705, 236.0], ["M9", 176.955, 222.0], ["M9", 176.955, 229.0], ["M9", 176.955, 236.0], ["M9", 264.455, 222.0], ["M9", 264.455, 229.0], ["M9", 264.455, 236.0], ["M9", 270.705, 222.0], ["M9", 270.705, 229.0], ["M9", 270.705, 236.0], ["M9", 276.955, 222.0], ["M9", 276.955, 229.0], ["M9", 276.955, 236.0], ["M9", 364.455, 222.0], ["M9", 364.455, 229.0], ["M9", 364.455, 236.0], ["M9", 370.705, 222.0], ["M9", 370.705, 229.0], ["M9", 370.705, 236.0], ["M9", 376.955, 222.0], ["M9", 376.955, 229.0], ["M9", 376.955, 236.0]]

# Power at the workload without the IR allowances: 8 x 2.4 mW in each partition, 3.9 mW
# on each load-return SRAM and 1.4 mW on each uniform SRAM
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 4 * 8 * 2.4 - 2 * 3.9 - 2 * 1.4"
max = 150

# Margins at every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Reserved operation bits (*Elko-ORF interface*, section Operation format) are read by nothing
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
reason = "the read data has no reset and changes only while the acknowledge level is low or at the edge at which it rises, and the cfg_clk side takes it only after the synchronized acknowledge; a reset of clk clears that synchronizer and holds the access through the port's own synchronizer of rst_n, so an acknowledge from before the reset is never used"

# The synchronizers' outputs fall with the pins through their asynchronous clear, so
# that the ready outputs close at once (review finding R7), and serve as the domains'
# synchronous resets. Only their assertion is asynchronous: a flop that sees it at an
# edge loads either its next state or its reset value, and its reset value at the next
# edge, while the release comes from the synchronizers' last stage.
[[crossing]]
scheme = "other"
modes = ["func", "lanes_off"]
from = ["rst_n"]
to = ["u_sequencer*", "u_lsu*", "u_cfg_target*", "u_lr*", "u_pwr*", "u_ureg*", "quiet_seen", "drained", "load_sent*", "load_returned*"]
reason = "assertion of the clk domain's synchronous reset through its reset synchronizers' asynchronous clear; the release is synchronized"

[[crossing]]
scheme = "other"
modes = ["func", "lanes_off"]
from = ["cfg_rst_n"]
to = ["u_cfg_port*"]
reason = "assertion of the cfg_clk domain's synchronous reset through its reset synchronizer's asynchronous clear; the release is synchronized"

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
