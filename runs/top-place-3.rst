top-place-3: scan outputs gated and the output stage loading only valid beats
=============================================================================

The four-state power-cycle simulation on the placed netlists found unknowns on top
outputs that came from the design and not from the partition outputs forced unknown
behind the clamps: ``scan_out`` outside scan mode, where the chains end on flops
without a functional reset, and ``lsu_data`` while ``lsu_valid`` was 0, because the
output stage copied the partitions' unreset queue head in idle cycles. Every
``scan_out`` bit now passes an AND2 with ``scan_mode``, and the output stage loads its
head and spare entries only with a valid beat and clears them with its valid bits.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - power-cycle checks passed
     - 4 of 10
     - 10 of 10
   * - top WNS at SS, placed (ps)
     - +8.9
     - +77.9
   * - top cell area (um2)
     - 3,191
     - 3,165
   * - ``lsu_ready`` to the output head (ps)
     - +8.9
     - +80.5

The worst top path is now ``op_data[7]`` to the scoreboard's ``head_row``. Synthesis
also came out with fewer cells (17,370 against 17,967), so part of the gain in slack
may come from a different synthesis result rather than from the change. The partition
was rebuilt from unchanged RTL with the same figures as in top-place-2.
