# Top, partitions powered down
set clock_period 909
set cfg_clock_period 5000
source constraints/elko_orf/clocks.sdc

# Lanes off: scan_mode is 0, as in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Lanes off: the power controller's clamp register holds every clamp closed, so no
# partition output is timed. The register has only QN, which is 1 while closed.
set_case_analysis 1 [get_pins {u_pwr.clamp_open*/QN}]

source constraints/ocv.sdc
source constraints/elko_orf/interface.sdc

# Lanes off: scan_en is 0, as in functional mode.
set_case_analysis 0 [get_ports scan_en]
