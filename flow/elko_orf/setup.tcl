# elko_orf settings by stage

## Design
set design elko_orf
# The other modules are found in the RTL folder by name, but for the partition, whose
# Liberty view stands in for its RTL
set rtl_files {rtl/elko_orf.sv}
set rtl_dir rtl
set macros {fakeram7_256x32 fakeram7_64x256 orf_part}
set hardened {orf_part build/orf_part/views}
set flow_sdc constraints/elko_orf/func.sdc

## Synthesis
set vt_order {LVT RVT SLVT}
set kept_instances {*u_clamp *u_gate u_scan_gate u_part_scan_gate}

# Registers that share a load enable of four bits or more are clock gated. Below that a
# gate costs more area than the multiplexers it replaces.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_bits 4
# Only the queues are gated. The sequencer's and the register port's registers lie on the
# paths from the op_data pins, whose budget the deeper tree behind a gate would cut.
set clock_gate_registers {u_lsu.* u_lr.*}

## Floorplan
set partition orf_part
set partition_layout build/orf_part/repair.def
set partition_gap 10.0
set strip_height 58.0
set outline_ratio {1.4 0.1}
set core_margin 1.08
set keepout {30.0 30.0}
set channel_max 12.0
set ureg_ram fakeram7_256x32
set ureg_ram_x 14.0
set lr_ram fakeram7_64x256
set slice_width 128
set slice_depth 3
set slice_band 6.0
set macro_halo 2.0
# West ports in their order from south to north; the rest go south
set west_ports {cfg_* pwr_* clk rst_n cfg_clk cfg_rst_n scan_* op_*}
set west_pin_layer M4
set west_pin_pitch 0.192
set pin_layer M5
set pin_pitch 0.096
set south_control_x 20.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

## Power grid
set supply_net VDD
set ground_net VSS
set partition_supply VDD_GPU
set rail_layers {M1 M2}
set strap_v {M5 0.12 5.4 0.300}
set strap_h {M6 0.288 5.4 0.513}
set supply_pin_layer M9
set macro_supply_layer M4
set partition_pin_layer M6
# Straps sized from the bump-fed drop: with M7 every 10.8 um and M9 every 12.5 um, VSS
# dropped 2.23% at the partitions' pins and 1.93% at the strip's north edge, where the
# partitions' ground current crosses into the strip, against the top's 1.8%. M7 every
# 5.4 um brought the partitions to 1.78%, and twice the M9 metal (3.2 um straps) brought
# VSS to 1.56%. M9 gets that metal from a halved pitch, to keep within 2 um straps.
set strap_partition {M7 0.544 5.4 2.0}
set strap_upper_h {M8 1.8 6.0 2.0}
set strap_upper_v {M9 1.6 6.25 4.0}
set grid_cut_pitch {{M5 M6} 0.078 {M6 M7} 0.078 {M8 M9} 0.114}

## Scan
set scan_enable scan_en
set scan_buffer BUFx2_ASAP7_75t_R
# Chain number and the clock port whose flops it takes. Chains 0 to 15 lead a share of
# the clk flops into a partition chain, so that the 17 clk chains come out even.
set scan_chain_clocks {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend scan_chain_clocks $chain clk
}
lappend scan_chain_clocks 17 cfg_clk
set scan_chains 18
# The balanced clk chains hold about 1,870 flops each, and 2,000 leaves room for growth
# without letting one chain set the shift time again.
set scan_max_length 2000
# Reset synchronizers stay off the chains, and no chain ends on a synchronizer's first stage
set scan_skip {*_rst_sync.*}
set scan_not_last {*_sync.stage1*}
# Chains 16 and 17 end on the data pin of their scan_out gate, found under this wrapper
set scan_tail_gate {u_scan_gate A}

## Spare cells
set spare_groups 44
set spare_radius 25.0
set spare_anchors {
    u_lsu.* centre
    g_part*0*.u_clamp.* centre
    g_part*1*.u_clamp.* centre
    g_part*2*.u_clamp.* centre
    g_part*3*.u_clamp.* centre
    u_pwr.* centre
    u_ureg.g_bank*.u_sram.u_gate.u_icg each
    u_lr.g_sram*.u_sram.u_gate.u_icg each
}

## Placement
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
# Ports held constant by case analysis in the flow's mode, whose nets still switch in
# another mode: slew repair lifts the constants (scan_mode's inverted net reached 0.385 ns
# of slew in run top-signoff-1 against 0.32)
set slew_case_ports {scan_mode scan_en}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set setup_margin 0
# Timing repair has merged a clamp gate and the gate behind it into one cell (an AND3 on
# the placement, an AND4 after the clock tree), so the clamp left the netlist that the
# UPF names. Every repair holds them.
set repair_held_cells {g_part*.u_clamp.g_bit*.u_gate}
