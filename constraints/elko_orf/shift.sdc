# Top, scan shift at 100 MHz
set clock_period 10000
set cfg_clock_period 10000
source constraints/elko_orf/clocks.sdc

# Shift mode: the tester holds scan_mode and scan_en high, so the clamps are open and
# only the chains are timed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/ocv.sdc
source constraints/elko_orf/interface.sdc
