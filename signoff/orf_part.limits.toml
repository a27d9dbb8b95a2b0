# Elko-ORF partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of 70,000 cells
cells = 140000

[limits]
# 0.75% at 1.25 times peak power, the partition's share of the 3% per rail
ir_drop_pct = 0.6

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Any other clock
[[timing.clock]]
name = ["*"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Drivers and loads
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M6"

[power]
# The 256x64 is stated at 2.5 mW for IR with every bank busy. Its Liberty gives 3.09 mW
# with the clock running in every cycle and 0.13 mW of leakage with the clock stopped, so
# 2.4 mW added keeps it at 2.5 mW or more whatever its clock gate does.
macro_mw = { fakeram_256x64 = 2.4 }

# Outline at 63% utilization: about 11,900 um2 of placed cells and SRAMs over 0.63 gives
# a 90 x 216 um partition (19,440 um2); the bound leaves 3% for late logic
[[goal]]
figure = "die_area_um2"
max = 20000
