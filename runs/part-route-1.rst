part-route-1: first routed partition
====================================

The partition went from the placed, scan-stitched database through the clock tree,
timing repair at SS and FF, global and detailed routing to M6, filler, the final
database and a merged GDS. The flow is the new back end (``flow/backend.mk``), run as
``make -f flow/backend.mk orf_part-gds`` in about eight minutes from RTL. It ends with
no router violation, both supply nets connected, and setup and hold met at SS, FF and
TT on extracted wires.

The first detailed route stopped before it began. Every pin of the eight
``fakeram_256x64`` had no access point::

   [ERROR DRT-0073] No access point for g_bank\[0\].g_sram\[0\].u_sram.u_ram/rd_out[0]
   (fakeram_256x64). 1112 pins have none ... 1112 pins of blocks lie on no track of
   their layer

The SRAM columns are stacked on the 0.27 um row grid, but the SRAM pins lie on a
48 nm grid from the macro's origin, so they fell between the M4 tracks. Letting the
router spread wires off the tracks did not help. The floorplan now moves each SRAM down
onto the M4 tracks after the columns are placed (at most 47 nm, inside the halo). The
router then ran clean in its fifth pass.

Two smaller faults came up on the way. With the SRAM clock pins hung straight on the
nearest leaf net of the register tree, the SRAMs were clocked at 240 ps against 212 ps
for the latest flop at SS: a fakeram clock pin loads 25 fF, as much as fifty flop clock
pins. Each SRAM now gets a buffer of its own, driven from the net above the nearest
leaf buffer, and lies inside the registers' latency range. The first sign-off check of
the routed layout then failed ``electrical``::

   fail port_buffers: 204 ports meet logic with no buffer or pad between:
   iss_dest[0], iss_dest[1], iss_dest[2], iss_dest[3], iss_dest[4] and 199 more

Placement had buffered only the ports on long nets. The clock tree stage now starts
with ``buffer_ports`` (280 inputs and 169 outputs), which cost nothing visible in
slack because the port budgets leave the partition 582 and 532 ps.

.. list-table:: Slack at each stage (ps); SS and FF, hold at FF unless noted
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - cell area (um2)
   * - repair (ideal clocks)
     - +29.4
     - \-
     - \-
     - \-
     - 6,309
   * - tree, before repair
     - +9.8
     - +1.1
     - +297.4
     - -3.0 (TNS -13.0)
     - 6,376
   * - cts (tree and repair)
     - +24.5
     - +15.4
     - +280.8
     - +10.0
     - 6,393
   * - global route
     - -11.5 (TNS -16.6)
     - +10.0
     - +279.3
     - +6.7
     - 6,393
   * - global route, repaired
     - +21.2
     - +25.2
     - +306.1
     - +9.1
     - 6,413
   * - route (extracted)
     - +28.9
     - +25.1
     - +319.6
     - +7.8
     - 6,413
   * - final (extracted, SPEF read for each corner)
     - +28.9
     - +25.1
     - +319.6
     - +7.8
     - 6,413

At TT the final layout has +255.0 ps of setup and +16.3 ps of hold. The tree has 111
buffers (``BUFx12``, ``BUFx16f`` at the root) and 7,241 um of wire, with 204 to 216 ps of
insertion delay and 11.5 ps of skew by the tree builder's own count at SS. With the OCV
derates the register clock pins span 172.6 to 216.6 ps at SS, 107.1 to 137.7 ps at FF
and 131.1 to 165.6 ps at TT. Repair added 360 hold buffers after the tree and 102 after
global routing, most of them on scan paths and on the SRAM inputs. Global routing ended
with 414,085 um of estimated wire and two gcell edges on M5 over the adjusted capacity
(one track each, both with free tracks), next to the pins of the east SRAM column.
Detailed routing left 318,643 um of wire and no violation, and 171,259 filler cells
fill the rows.

The worst setup paths are still inside the FMA lanes, from the F1 partial-product rows
to the F2 magnitude register, and the worst hold paths at FF are shift paths in the
load-return queue. The sign-off of this layout is recorded below.
