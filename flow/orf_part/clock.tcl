# orf_part clock tree and the repair after it

## Clock tree
# Tree wires on M5, whose resistance is a third of the platform's clock estimate
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# Each fakeram clock pin sits behind its own clock gate, which is a sink of the register
# tree like a flop, so no pins are taken off the net while the tree is built.
set clock_detached_masters {}
set clock_macro_pin clk

## Repair after the tree
set timing_corners {SS FF}
set tree_setup_margin 10
# The fakeram inputs need 50 ps of hold at every corner, and flat timing at the top
# reads hold inside a block a few ps worse than here.
set hold_margin 10
