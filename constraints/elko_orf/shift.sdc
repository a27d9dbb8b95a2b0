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
# test pin at the shift clocks. The tester moves it up to 4 ns into the 10 ns cycle, which
# leaves the buffers of both levels 6 ns. It has that budget on both clocks, so that the
# test pins on cfg_clk are timed against their own clock as well.
set_input_delay {*}$main -max 4000 [get_ports scan_en]
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
# The tester gives both shift clocks one timing, so scan_en's budget on one clock is
# the same edge as on the other. A test pin is timed against its own clock's budget
# only, and the other pairing is not a path.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
