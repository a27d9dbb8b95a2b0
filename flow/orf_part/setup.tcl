# orf_part settings by stage

## Design
set design orf_part
# The other modules are found in the RTL folder by name
set rtl_files {rtl/orf_part.sv}
set rtl_dir rtl
set macros {fakeram_256x64}
set flow_sdc constraints/orf_part/func.sdc

## Synthesis
# The first flavour gives the flops and the clock buffers
set vt_order {LVT RVT SLVT}
set kept_instances {*u_gate}

# Registers that share a load enable of four bits or more are clock gated. Below that a
# gate costs more area than the multiplexers it replaces.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_bits 4

## Floorplan
set die_width 90.0
set die_height 216.0
set core_margin 1.08
set keepout {30.0 30.0}
set lanes 4
set ram_gap 2.16
set macro_halo 2.0
set pin_layer M5
set pin_pitch 0.096
# Pins reach 0.288 um into the partition. At 0.192 um the router dropped a via onto two
# pins just beyond their end, and the abstract showed that via's metal as an obstruction
# inside the end-of-line keep-out of the parent's wire on the same pin.
set pin_length 0.288
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

## Power grid
set supply_net VDD
set ground_net VSS
set rail_layers {M1 M2}
set strap_v {M5 0.12 5.4 0.300}
set strap_h {M6 0.288 5.4 0.513}
set supply_pin_layer M6
set macro_supply_layer M4
set grid_cut_pitch {{M5 M6} 0.078}

## Scan
set scan_enable scan_en
set scan_buffer BUFx2_ASAP7_75t_R
set scan_chains 4
set scan_max_length 4000
set scan_skip {}
set scan_not_last {}

## Spare cells
# Groups of one spare of each kind, about 1.5% of the final cells (*Layout flow*, section
# Spare cells). Anchored groups come first, then each new group goes to the row point
# farthest from the groups so far.
set spare_groups 45
set spare_radius 25.0
set spare_clear_ports {clk}
set spare_clear_radius 10.0
set spare_anchors {
    g_bank*.u_sram.u_gate.u_icg each
    u_collector.* centre
    g_lane*0*.u_fma.* centre
    g_lane*1*.u_fma.* centre
    g_lane*2*.u_fma.* centre
    g_lane*3*.u_fma.* centre
    u_lsu_queue.* centre
}

## Placement
set routing_layers M2-M6
set clock_layers M4-M6
set place_density 0.70
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set setup_margin 0
