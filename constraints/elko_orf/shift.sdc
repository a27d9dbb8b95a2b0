# Top, scan shift at 100 MHz
set clock_period 10000
set cfg_clock_period 10000
source constraints/elko_orf/clocks.sdc

# Shift mode: the tester holds scan_mode high, so the clamps are open.
set_case_analysis 1 [get_ports scan_mode]

source constraints/ocv.sdc
source constraints/elko_orf/interface.sdc

# Scan enable
# scan_en switches between shift and capture, so it is timed to every scan and clock gate
# test pin at the shift clock. The tester moves it up to 4 ns into the 10 ns cycle, which
# leaves the buffers of both levels 6 ns.
set_input_delay {*}$main -max 4000 [get_ports scan_en]
# The 81 cfg_clk flip-flops and their gates take it across clocks, which the functional
# bound of 909 ps between them would judge against the 4 ns from the tester. Both clocks
# share one shift timing, so it must settle within the shift cycle there as well.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk] 10000
