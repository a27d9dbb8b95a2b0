part-place-1: first placement of the partition
==============================================

The partition went from RTL to a placed, scan-stitched database at full size
(39,803 cells after synthesis, 6,581 flops, eight ``fakeram_256x64``) on a 90 x 216 um
outline. Utilization came out at 63.3% against the 63% target, and placed timing at SS
met the clock with 20.2 ps to spare and no failing endpoint.

The run decided the order of the threshold-voltage flavours given to synthesis, since
the first one named supplies the flip-flops and clock buffers. Both orders were taken
through placement with everything else equal.

.. list-table::
   :header-rows: 1

   * - order
     - placed WNS (ps)
     - cell area (um2)
     - SLVT share
   * - LVT, RVT, SLVT (kept)
     - +20.2
     - 6,277
     - 11.6%
   * - RVT, LVT, SLVT
     - +27.0
     - 6,367
     - 12.0%

Both meet the clock and stay well below the 25% SLVT limit. We kept LVT first for its
faster flops and clock buffers, which leave more room once the clock tree adds skew.
RVT first would leak less, which matters for the power run and can be revisited
there.

The worst paths run inside the FMA lanes, from the F1 partial-product rows
(``f1_tree_rows``) to the F2 magnitude register (``f2_magnitude``): 28 cells deep with
fan-outs of one to three, so their delay is logic depth and not wire. The FMA input
registers into the lanes follow at +45 and +59 ps, and the queue head into the
load-return queue at +61 ps, a path that synthesis had estimated at -186 ps before
placement and repair buffered its fan-out of 105.

Not measured in this run: hold, clock skew, the fast corner, routing, IR drop.
