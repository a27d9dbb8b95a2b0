# elko_orf supplies: top on the logic rail, partitions on the GPU rail
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_GPU -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_GPU
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_GPU -ports VDD_GPU
connect_supply_net VSS -ports VSS

# Domains
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_GPU -function {power VDD_GPU} -function {ground VSS}
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_GPU -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary SS_GPU}

# The partitions come in hardened, with upf/orf_part.upf inside. Their own VDD is the GPU
# rail here, and VSS is one net with the top's, joined in metal.
connect_supply_net VDD_GPU -ports {u_part0/VDD u_part1/VDD u_part2/VDD u_part3/VDD}
connect_supply_net VSS -ports {u_part0/VSS u_part1/VSS u_part2/VSS u_part3/VSS}

# There is no power switch. The PMIC removes VDD_GPU outside the block once pwr_ack is 1.

# No level shifters: both rails are taken at the same 0.7 V, as the states below give. A
# GPU rail regulated to another voltage would need shifters, which the kit lacks too.

# Supply states
add_port_state VDD -state {ON 0.7} -state {OFF off}
add_port_state VDD_GPU -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst PST_ORF -supplies {VDD VDD_GPU VSS}
add_pst_state ON -pst PST_ORF -state {ON ON GND}
add_pst_state GPU_OFF -pst PST_ORF -state {ON OFF GND}
add_pst_state CORE_OFF -pst PST_ORF -state {OFF OFF GND}

# Isolation
# The kit has no isolation cells, so the RTL already holds the isolation: an AND2 on VDD
# for every partition output (g_part[p].u_clamp), whose other input is clamp_enable[p].
# The strategies below only name those gates, one partition each, so that no tool inserts
# cells of its own. clamp_enable is the clamp register OR scan_mode, so the GPU rail must
# be on in test. The strategies come last, because a reader that refuses -instance stops
# there and would otherwise lose the supply states.
proc partition_clamps {part} {
    set clamps {}
    set bit 0
    # Partition outputs in the order of the clamp's data_in, bit 0 first
    foreach {port width} {idle 1 lr_done_tag 10 lr_credit 1 lsu_last 1 lsu_store 1 lsu_tag 10
                          lsu_data 128 lsu_valid 1 disp_tag 10 disp_valid 1 iss_credit 1 scan_out 4} {
        for {set index 0} {$index < $width} {incr index} {
            set pin [expr {$width == 1 ? $port : "$port\[$index\]"}]
            lappend clamps [list "g_part\[$part\]/u_clamp/g_bit\[$bit\]/u_gate" u_part$part/$pin]
            incr bit
        }
    }
    return $clamps
}

set_isolation ISO_PART0 -domain PD_GPU -elements u_part0 -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {clamp_enable[0]} -isolation_sense low \
    -location parent -instance [partition_clamps 0]
set_isolation ISO_PART1 -domain PD_GPU -elements u_part1 -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {clamp_enable[1]} -isolation_sense low \
    -location parent -instance [partition_clamps 1]
set_isolation ISO_PART2 -domain PD_GPU -elements u_part2 -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {clamp_enable[2]} -isolation_sense low \
    -location parent -instance [partition_clamps 2]
set_isolation ISO_PART3 -domain PD_GPU -elements u_part3 -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 -isolation_signal {clamp_enable[3]} -isolation_sense low \
    -location parent -instance [partition_clamps 3]
