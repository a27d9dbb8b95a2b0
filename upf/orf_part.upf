# orf_part supplies: one domain, switched from outside
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# Domain
create_supply_set SS_PART -function {power VDD} -function {ground VSS}
create_power_domain PD_PART -include_scope -supply {primary SS_PART}

# The parent clamps every output of this domain on its own rail, and the rail is switched
# outside the block, so the partition holds no isolation, switch or retention of its own.

# Supply states
add_port_state VDD -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst PST_PART -supplies {VDD VSS}
add_pst_state ON -pst PST_PART -state {ON GND}
add_pst_state OFF -pst PST_PART -state {OFF GND}
