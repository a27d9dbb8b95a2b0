# Partition, scan shift at 100 MHz
set clock_period 10000
source constraints/orf_part/clocks.sdc

source constraints/ocv.sdc
source constraints/orf_part/interface.sdc

# Scan enable
# scan_en switches between shift and capture and is timed to every scan and clock gate
# test pin at the shift clock. Its 5 ns budget is the top's 4 ns from the tester plus
# 1 ns for the top's buffers to this pin, and leaves the partition's own tree the rest.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
