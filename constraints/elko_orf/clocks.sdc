# Top clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clock_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and cfg_clk
# Every crossing is a request/acknowledge handshake through two-stage synchronizers, and
# the data wait for the acknowledge. We bound the wire into each first stage, and the held
# data, to one main clock period instead of the clocks' unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 909
# The same bound from the register port into the main clock domain.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 909
# Hold between the two clocks has no meaning, since their edges have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between the two clocks has no meaning, since their edges have no fixed phase.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
