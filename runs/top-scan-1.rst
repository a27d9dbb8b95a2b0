top-scan-1: top's clk flip-flops shared out ahead of the partition chains
=========================================================================

In release 1.1 the top's own ``clk`` chain (chain 16) held all 4,307 of the top's
``clk`` flip-flops, against 1,715 or 1,716 in each partition chain, so it set every scan
load at 4,307 shift cycles. The stitching now gives each of chains 0 to 15 a share of
those flip-flops ahead of its partition chain and leaves chain 16 the rest, within the
same 18 ports. Each share is sized from the partition chains' lengths, read from the
partition's placed DEF, so that the 17 ``clk`` chains come out even, and it is filled
with the flip-flops nearest the partition pin that the chain enters. The floorplan check
now follows every chain through the top's flip-flops and the partition chain behind the
pin, and bounds each at 2,000.

Both levels were built from commit ffb1cfc with this change (``make elko_orf-final``).
The partition came out byte-identical to release 1.1 (the same placed and final DEFs).
The place log of the top reads::

    scan: flops ahead of the lower level's chains (chain and count) 0 152, 1 153, 2 153, 3 151, ...
    scan: chains of 1867, 1868, 1868, 1867, 1868, 1868, 1867, 1868, 1868, 1868, 1867, 1868, 1868, 1867, 1868, 1868, 1868, 81 flops

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-signoff-6)
     - top-scan-1
   * - longest chain (flip-flops)
     - 4,307 (chain 16)
     - 1,868 (twelve chains, five at 1,867)
   * - scan load at 100 MHz
     - 43.1 us
     - 18.7 us
   * - ``make scan-shift`` on the final netlists
     - 36 passed, 0 failed
     - 36 passed, 0 failed
   * - floorplan check, ``scan_chains``
     - pass, at most 4,500
     - pass, at most 2,000, 16 of 16 partition chains entered
   * - flow's final report, setup at SS and hold at FF (ps)
     - +22.5, +12.1
     - +5.3, +11.9
   * - sign-off slack, every mode (ps)
     - setup +27.9, hold +11.9
     - setup +15.5, hold +11.7
   * - sign-off slack in shift, setup at SS and hold at FF (ps)
     - +264.8, +11.9
     - +249.6, +11.7
   * - partition ``scan_in`` pins, worst setup and hold, func and shift (ps)
     - +43.8, +29.3
     - +384.3, +25.1
   * - top hold buffers, cell area at the final database (um2)
     - 5,192, 3,734.5
     - 4,397, 3,628.4

The sign-off figures are from ``signoff run signoff/elko_orf.toml --only slack,electrical``
(63 of 63 slack items and 19 of 19 electrical items passed). The partition pin figures
come from the top's final database and SPEF in a session with each mode's constraints,
including the 50 ps boundary hold reserve at the partitions' clock pins. A share's last
flip-flop now launches into the partition, so the pin's setup slack grew and its hold
was met with fewer buffers than the port needed before.

The worst setup path is the same as in release 1.1, ``op_data`` on the west edge into
the uniform-register SRAMs' address, and has nothing to do with the chains. It moved
with the placement. A first build of this change, which differed only in the order of a
few shares' last flip-flops, read +28.1 ps in the flow and +34.5 ps in sign-off on that
path.

The first attempt found no partition pin behind most ``scan_in`` ports, because the
timing-driven global placement had already buffered those nets, and it stitched the top's
flip-flops into 15 stripes. The pin is now found through such buffers, which are removed
once the pin moves to the share's last flip-flop.

Seen to fail: the floorplan check on a copy of the placed database with one flip-flop of
chain 8's share unstitched (``FAIL scan_chains ... 0 ... 4235 of 4388 scan flops on
chains, 15 of 16 partition chains entered ... broken: 8``), with the bound set to 1,867,
and with every flip-flop named in ``scan_not_last`` (all 16 shares' last flip-flops and
both chain ends reported). ``make scan-shift`` caught both planted scan faults (lines in
*Netlist simulations*, section Planted faults).

Open: the layout tool warns (STA-3792) that some partition pins are driven by signals
that switch together, at 4 pairs of ``scan_in`` and functional pins of ``u_part1`` and
``u_part2``, where a share ends on a boundary register whose value also reaches the
partition through logic. The stitching keeps shares from ending on a flip-flop that drives
the partition through buffers alone, which cut the warning from 7 pairs to 4. Sign-off's
slack check passes with it. Not run: the whole sign-off, flat timing across the
hierarchy, the equivalence check and CI.

In this layout the shares drove the partitions' scan inputs directly, which both
equivalence checks of the top found changed. Release 1.2 puts an AND gate with
``scan_en`` in front of each partition scan input in the RTL, and the shares drive the
gates (*Layout flow*, section Scan). The lengths are the same.
