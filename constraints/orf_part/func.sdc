# Partition, functional mode at 1.1 GHz
set clock_period 909
source constraints/orf_part/clocks.sdc
source constraints/ocv.sdc
source constraints/orf_part/interface.sdc
