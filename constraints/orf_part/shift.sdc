# Partition, scan shift at 100 MHz
set clock_period 10000
source constraints/orf_part/clocks.sdc

# Shift mode: the tester holds scan_en high, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

source constraints/ocv.sdc
source constraints/orf_part/interface.sdc
