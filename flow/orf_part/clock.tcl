# orf_part clock tree: the stage after placement

# Tree wires on M5, whose resistance is a third of the platform's clock estimate
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# The fakeram clock pins are taken off the net while the tree is built and hung on the
# register tree after it, so that the SRAMs do not get a macro tree of their own that
# runs early against the flops.
set clock_detached_masters $macros

# After the tree the constraints are read again with clock_tree_built set, so that the
# port budgets count from the mean clock arrival, and then setup and hold are repaired
# at the slow and fast corners. The fakeram inputs need about 50 ps of hold.
set hold_margin 10
