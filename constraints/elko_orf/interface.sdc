# Top ports
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Operations (west) and load-store traffic (south)
set main [at_mean_arrival clk]
set_input_delay {*}$main -max 410 [get_ports {op_valid op_data[*] lsu_ready}]
set_input_delay {*}$main -max 365 [get_ports {lr_valid lr_data[*] lr_tag[*]}]
set_input_delay {*}$main -min 0 [get_ports {op_valid op_data[*] lsu_ready lr_valid lr_data[*] lr_tag[*]}]
set outputs [get_ports {op_ready lr_ready lsu_valid lsu_data[*] lsu_tag[*] lsu_store lsu_last pwr_ack}]
set_output_delay {*}$main -max 455 $outputs
set_output_delay {*}$main -min 0 $outputs

# Register port
set register [at_mean_arrival cfg_clk]
set_input_delay {*}$register -max 2500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan: chains 0 to 16 on clk, chain 17 on cfg_clk, each end timed against its own clock
set main_scan_in [get_ports scan_en]
set main_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend main_scan_in [get_ports "scan_in\[$chain\]"]
    lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 410 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 455 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$register -max 410 [get_ports {scan_in[17]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$register -max 455 [get_ports {scan_out[17]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[17]}]

# Power handshake and reset
# pwr_req and pwr_rail_good come from the PMIC, and rst_n from the SoC, with no clock.
# Each enters a two-stage synchronizer (rst_n at its asynchronous clear), so we bound the
# wire to the first stage to one main clock period and drop hold. rst_n also drops
# op_ready, lr_ready and lsu_valid through gates, which the bound leaves 454 ps.
set_max_delay -ignore_clock_latency -from [get_ports {pwr_req pwr_rail_good rst_n}] 909
# Hold is not defined for an input without a clock.
set_false_path -hold -from [get_ports {pwr_req pwr_rail_good rst_n}]

# cfg_rst_n is asynchronous as well, and also drops cfg_ack through a gate. We bound it to
# one cfg_clk period, which leaves that gate the cycle less the 2.5 ns output budget.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 5000
# Hold is not defined for an input without a clock.
set_false_path -hold -from [get_ports cfg_rst_n]
