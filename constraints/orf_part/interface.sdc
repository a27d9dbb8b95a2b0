# Partition ports, all on the south edge
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Inputs come from top flops (60 ps) over up to 400 um of strip with repeaters (190 ps),
# so they arrive 250 ps after the mean clock edge.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 250 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 40 [all_inputs -no_clocks]

# Outputs pass a clamp and up to 100 um of strip wire (240 ps) to a top flop that needs
# 60 ps of setup, so they must be at the pin 300 ps before the edge.
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
