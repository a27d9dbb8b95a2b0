# Elko-ORF top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of 30,000 cells
cells = 60000

[limits]
# 2.25% at 1.25 times peak power, the top's share of the 3% per rail
ir_drop_pct = 1.8

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "lanes_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Register port clock
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "lanes_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Any other clock
[[timing.clock]]
name = ["*"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Load return inputs
[[timing.port]]
name = ["lr_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.365]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Operation inputs; lsu_ready has no stated delay and takes the stricter 410 ps
[[timing.port]]
name = ["op_*", "lsu_*"]
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.410]

# Outputs on the main clock
[[timing.port]]
name = ["op_*", "lr_*", "lsu_*"]
modes = ["func", "lanes_off"]
output_ns = [0.0, 0.455]

# Drivers and loads
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
# The 64x256 is stated at 4 mW and the 256x32 at 1.5 mW for IR. Each one's Liberty gives
# 3.09 mW with the clock running in every cycle and 0.13 mW of leakage with the clock
# stopped, so 3.9 mW and 1.4 mW added keep them at 4 mW and 1.5 mW or more whatever
# their clock gates do.
macro_mw = { fakeram7_64x256 = 3.9, fakeram7_256x32 = 1.4 }

# Sustained workload throughput, from the bench line 'FIGURE ipc'
[[goal]]
figure = "bench_ipc"
min = 0.9

# Outline from the partitions at 63% utilization: four 90 um partitions with 10 um
# channels over a 58 um strip, 390 x 274 um (106,860 um2); the bound leaves 3% for late
# logic
[[goal]]
figure = "die_area_um2"
max = 110000
