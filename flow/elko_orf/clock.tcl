# elko_orf clock tree and the repair after it

## Clock tree
# Tree wires on M5, as in the partitions
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# The SRAMs' clock pins sit behind their own clock gates, and the partitions' behind
# theirs. The partitions' timing views carry the insertion delay of their own trees, which
# the tree builder balances the top's registers against.
set clock_detached_masters {}
set clock_macro_pin clk

## Repair after the tree
set timing_corners {SS FF}
set tree_setup_margin 10
set hold_margin 10
# Short paths from the strip into a partition (the load-return slice, lsu_pop and the scan
# chains) are repaired with 50 ps more hold uncertainty at its clock pin, and paths out of
# a partition (its load-store queue into the output stage) with a 50 ps minimum delay, for
# the skew between the two rails either way.
set hold_uncertainty 8
set boundary_hold_skew 50
# The uniform SRAMs' inputs come from the op_data pins through the sequencer's decode,
# which also feeds registers whose paths are the top's longest. Their hold, 50 ps at the
# SRAM, is padded at the SRAM pins, so that the shared decode stays fast.
set hold_pad_masters {fakeram7_256x32}
set hold_pad_buffer BUFx2_ASAP7_75t_R
set hold_pad_step 12
