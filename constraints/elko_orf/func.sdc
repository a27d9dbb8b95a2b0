# Top, functional mode
set clock_period 909
set cfg_clock_period 5000
source constraints/elko_orf/clocks.sdc

# Functional mode: scan_mode is 0, so the reset synchronizers and clamps work as built.
set_case_analysis 0 [get_ports scan_mode]

source constraints/ocv.sdc
source constraints/elko_orf/interface.sdc

# Functional mode: the tester holds scan_en at 0 as well, so the chains are timed in shift.
set_case_analysis 0 [get_ports scan_en]
