# Partition ports, all on the south edge
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Top's side of each boundary path, as budgeted in the plan. Some long control wires of
# the routed top take more, and the flat runs time those paths whole.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 250 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 40 [all_inputs -no_clocks]

set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
