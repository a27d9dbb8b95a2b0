# elko_orf settings after the clock tree: routing, fill and ECOs

## Routing
# Share of each layer's tracks that global routing keeps back for detailed routing. M7
# is the top's own layer over the partitions, between the straps.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Routed repair aims well above zero: at 5 ps the port paths into the load-return
# buffer (lr_valid's fanout, lr_data at FF) ended within 9 to 15 ps of their budgets,
# and at 25 an op_data path into the odd uniform SRAM, which carries three of the SRAM's
# hold buffers, ended at +19.9 ps.
set route_setup_margin 40
set route_hold_margin 12
set route_rounds 3
# The top's outline is fixed and its core has room (cells fill 42% of it after the
# routing's repair), so timing repair may give far more area for a percent of the period
# than its default. With the default, the routing's repairs of release 1.5's first
# layout stopped with the op_data paths into the uniform SRAMs at +15.2 ps after the
# final stage (+16.2 ps in flat timing), each time reporting that further steps gained
# less than their area was worth (run release-1.5).
set repair_area_per_period 20
# An INVx1 in the strip drove 140 um of wire at 0.53 ns of slew on a net that no timed
# path crosses (scan_mode, inverted), so only repair_design mends it. With the global
# routes' estimate alone it still read 0.45 ns once routed, so the repair keeps 40% of
# the limit in hand.
set route_slew_margin 40

## Final
set fill_masters {FILLER FILLERxp5}
# The final stage also times the mixed corners, the top's cells at one corner and the
# partitions' views at the other (SS_FF, FF_SS), which is what the two rails do when they
# drift apart (review case S1), and repairs hold there on extracted wires before the
# filler goes in, with scan_en free so that the chains into the partitions' scan inputs
# are timed too. With the clock gates in the partitions, their trees reach the registers
# about 115 ps sooner at FF than at SS, and the allowance of 50 ps at the uniform corners
# alone left 25 paths from the partitions' load-store queues into the top's output stage
# 18 ps short of hold in the mixed-corner flat run, and the chains into the partitions
# at +1.2 ps in shift (release 1.2). The tree and the routing keep the uniform corners:
# given the mixed corners, the tree builder reached the top's registers 84 ps before the
# partitions' at SS, and the routing's repair, on estimated wires that put the top's
# registers up to 47 ps later than extraction does, found 691 registers of the output
# stage short of hold and cost the top's setup (run mixed-corners-1).
set report_corners {SS FF TT SS_FF FF_SS}
set final_hold_rounds 2
# The repair keeps this much setup while it pads hold. At 0 it took the top's worst
# paths, op_data into a uniform SRAM, from +20.1 ps at routing to +9.1 ps.
set final_setup_margin 30
set final_free_ports {scan_en}
# Hold into the uniform SRAMs from op_data is padded at the SRAM pins after the tree, and
# repair pads it on the net that drives each pin. Where that net has less setup slack
# than the margin above, the repair pads nothing: release 1.5's layouts ended at +6.6 to
# +7.1 ps of hold (+5.1 ps at sign-off) on address pins whose driving nets kept 28 to
# 31 ps of setup slack, while the hold paths' own branches further back had 49 to 78 ps.
# Such pins are padded on that branch (pad_hold_on_branches) with an SLVT BUFx2, about
# 8 ps at FF and 17 to 31 ps at SS with its wire and the slower edge that it gives the
# next cell, counted at 20 ps to choose a pin and then timed. The padding aims at 10 ps
# of hold, sign-off's 8 ps and the 1.5 ps by which sign-off read these pins under this
# stage, and a pad must leave 22 ps of setup, flat timing's 20 ps and the 1 ps by which
# it read these paths over this stage, with 1 ps to spare. Aimed at 12 ps, a pin at
# +10.4 ps took a pad that cost its paths 31 ps of setup once extracted, and flat timing
# fell under its margin (run release-1.5).
set final_branch_hold_masters {fakeram7_256x32}
set final_branch_hold_buffer BUFx2_ASAP7_75t_SL
set final_branch_hold_cost 20
set final_branch_hold_margin 10
set final_branch_hold_keep 22
# Hold repair leaves RVT buffers on the op_data paths into the uniform SRAMs: with the
# pads above, one such path (two RVT hold buffers, 83 ps at SS) ended 0.1 ps under flat
# timing's +20 ps margin. The LVT flavour of the same footprint took 20 ps off that
# path, while its buffers kept 16 ps of hold. Buffers on paths under 24 ps after the
# pads take it where their hold keeps the routing's 12 ps (run release-1.5).
set final_speed_aim 24
set final_speed_from _ASAP7_75t_R
set final_speed_to _ASAP7_75t_L
# With these, sign-off read an address pin of the even uniform SRAM at +7.7 ps of hold
# (goal 8 ps) where this stage had +10.4 ps: its branch pad's aim of 10 ps rested on an
# offset of 1.5 ps, and this pin's was 2.7 ps. Pins under the routing's 12 ps after the
# steps above take the LVT flavour of the SLVT cells on their hold paths, same
# footprint, where setup keeps 22 ps (run release-1.5).
set final_slow_masters {fakeram7_256x32}
set final_slow_from _ASAP7_75t_SL
set final_slow_to _ASAP7_75t_L
# With the mixed corners timed, the boundary allowance only stands for the partitions'
# timing models against flat timing, which reads hold a few ps worse.
set final_boundary_hold_skew 10
# Clamp gates that lost their names to timing repair, found by the net at their data
# input (five in release 1.2, on lsu_valid and scan_out bits)
set renamed_gates {{g_part\[(\d+)\]\.u_clamp\.data_in\[(\d+)\]} {g_part[%s].u_clamp.g_bit[%s].u_gate}}
# The platform gives M8 and M9 no resistance, which stops the power grid analysis. These
# are the extraction rules' values, in the platform's kilohm per um.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

## ECO
# An ECO starts from the final database and leaves the frozen RTL and scripts alone.
# A later change goes in an edit script of its own, named here and sourced before the
# repairs, with its path from the top of the repository. The partitions are fixed
# macros and no ECO of the top touches them.
set eco_edit_script {}
