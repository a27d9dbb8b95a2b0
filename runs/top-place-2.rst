top-place-2: the top level meets timing at placement
====================================================

This run repeated top-place-1 after the two RTL fixes that it called for, with the
same floorplan and settings. The partition was rebuilt too, since its load-store queue
changed.

``lsu_pop`` now leaves a flop of the top's output stage, which decides from its own
registers and ``lsu_ready`` whether it has room at the next edge, and each partition
pops only when it holds a beat. The scoreboard decodes the warp from the pins to
one-hot and picks the head's row with a flat AND-OR, and the spare entry's row, which
comes from a register, is chosen last.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - top WNS (ps)
     - -129.1
     - +8.9
   * - top TNS (ps)
     - -4,560
     - 0
   * - ``lsu_pop`` paths (ps)
     - -129 to -99
     - +153 to +288
   * - ``op_data`` to ``head_row`` (ps)
     - -86
     - +29.4
   * - partition WNS (ps)
     - +16.5
     - +29.4
   * - top hold WNS, ideal clocks (ps)
     - \-
     - +21.1
   * - partition hold WNS, ideal clocks (ps)
     - \-
     - +37.2

The worst top path is now ``lsu_ready`` to the enables of the 524 head flops of the
output stage, at +8.9 ps, which leaves little for the clock tree and routing. Next come
``op_data[30]`` to ``u_sequencer.read_done[1]`` at +22.2 ps and ``op_data[21]`` to the
uniform SRAM address at +27.5 ps. The flow ran twice on the final files with the same
figures. All figures are from placement with ideal clocks and estimated wires, and the
SRAMs' timing rests on their typical-only views, so they are estimates.
