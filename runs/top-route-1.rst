top-route-1: first routed top
=============================

The top went from RTL to a routed, extracted layout and a merged GDS on top of the
routed partition (``make -f flow/backend.mk elko_orf-gds``). The partition's views now
come from its routed database, the top's tree is balanced against the partitions'
insertion delay, and the router reported no violation on M2 to M7. Setup and hold are met
at SS, TT and FF in all three modes at sign-off. From an empty build folder in a fresh
copy of the tree, both levels took 5.5 minutes from RTL to GDS on four threads and gave
the same DEF and GDS, byte for byte, as the build that was signed off.

Views and clock tree
--------------------

The first views from the routed partition had no clock insertion at all, because
``extract_parasitics`` alone leaves the timer without wires until they are read back.
With ``-for_timing`` the ``clk`` pin carries a ``max_clock_tree_path`` of 195 ps at SS
for a sharp input edge, and clock-to-output includes it (307 ps on ``disp_valid``
against 89 ps from the placed views).

The tree builder balances the top's registers against that delay. The four clock gates
are reached first, and the top's registers follow about 310 ps later::

   [INFO CTS-0901]  Latency 218.1 - 430.0 ps, skew 211.9 ps, largest slew at a register 58.5 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 312.2 ps before its last register.

So a top register sits up to 430 ps down its tree at SS, against about 190 ps to a
partition's clock pin. That costs 111 clock buffers and 6,763 um of tree wire, and the
5% derates on the long branches spread the registers by 77 ps at the timer. Repair with
a 58 ps hold window at the partitions' clock pins (8 ps of uncertainty and 50 ps of
skew between the rails) added about 3,000 hold buffers, 1,825 of them right after the
tree, and cell area grew from 3,143 to 3,538 um2.

On the final layout, with the constraints' own 8 ps of hold uncertainty, the boundary
paths keep this much slack:

.. list-table:: Boundary paths on the final layout, extracted (ps)
   :header-rows: 1

   * - path
     - corner
     - slack
   * - top to partition, hold
     - FF
     - +61.0
   * - partition to top, hold
     - FF
     - +60.9
   * - top to partition, setup
     - SS
     - +61.3
   * - partition to top, setup
     - SS
     - +139.3

A partition clock 50 ps late or early against the top's (case S1 of the design review)
therefore still meets hold both ways and setup both ways at one corner. The mixed-corner
flat run that the review asks for was not made.

Routing
-------

The first detailed route stopped before it began, as in the partition::

   [ERROR DRT-0073] No access point for u_ureg.g_bank\[0\].u_sram.u_sram/rd_out[0]
   (fakeram7_256x32). 1192 pins have none ... 1192 pins of blocks lie on no track of
   their layer (place_macro puts them on tracks)

The floorplan now moves each SRAM down onto the M4 tracks. The next route gave up after
seven passes with 500 faults, all within 0.1 um of the pin rows of ``u_part1`` and
``u_part2``::

   Violations left: 222 Lef58EolKeepOut on M6, 76 Cut Spacing on V6, 71 Lef58SpacingEndOfLine on M6, ...
     55 at ( 154.09 58.05 ) - ( 155.46 58.08 ): more nets than tracks

The partitions stood at x = 100 and 200 um, which is not a whole number of M5 pitches
(48 nm), so their pins lay 16 and 32 nm off the top's M5 tracks and the router reached
them through vias into the gap between the pin row and the partition's own shapes. A
band that closed M6 over the pin rows only moved the faults to M4. The partitions are
now snapped to the M5 pitch (``u_part1`` at 99.984 um, ``u_part2`` at 200.016 um), and
the router then finished clean in its fifth pass. Global routing ends with one gcell
edge one track over its adjusted capacity and none over the real tracks, as in the
partition. Detailed routing left 323,497 um of wire and 263,898 vias.

Power grid
----------

The bump grid (x = 20 + 50i, y = 29 + 50j um) puts a bump of each net under every
column, so each column needs a strap of both nets under a 16 um pad. With the first
M9 pitch of 25 um per net, half of the bumps had no strap of their net under them. M9
now has each net every 12.5 um. The first sign-off of the routed top then read::

   fail drop/VSS: 2.0264 % (at most 1.8), 14.2 mV at clkbuf_leaf_17_clk (11.394, 30.78)

at the west end of the strip, 60 um from the nearest ``VSS`` bump, with ``VDD`` at
1.59% between its bumps at x = 20 and 120 um. The strip's current runs sideways on M8,
so M8 went from 1.6 um every 10 um to 1.8 um every 6 um for each net. That first run
also counted the partitions at 0 mW, since their timing models carry no power and no
partition sign-off on this GDS has a power figure, so the configuration gives them the
44.9 mW of their own sign-off.

Electrical
----------

The same run failed ``electrical`` twice. An INVx1 in the strip drove seven loads over
140 um (0.53 ns of slew against 0.32) on a net that no timed path crosses, so timing
repair never saw it: the top now runs ``repair_design`` after global routing. And the
18 scan outputs had no buffer, because ``buffer_ports`` leaves out outputs that are
constant in the functional mode: the tree stage now puts a buffer on each such output.
Both changes leave the partition as it was.

.. list-table:: Slack at each stage (ps), from the flow's own reports
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - cell area (um2)
   * - top-place-3 (placed views, ideal clocks)
     - +77.9
     - \-
     - \-
     - \-
     - 3,165
   * - repair (routed views, ideal clocks)
     - +38.0
     - \-
     - \-
     - \-
     - 3,143
   * - tree, before repair
     - -5.7
     - -53.8
     - +151.2
     - -61.1
     - 3,276
   * - clock tree and repair
     - +4.5
     - +24.8
     - +169.3
     - +10.0
     - 3,391
   * - global route
     - -4.8
     - +21.9
     - +189.2
     - +0.9
     - 3,391
   * - global route, repaired
     - -4.3 (TNS -6.2)
     - +27.2
     - +179.7
     - +7.2
     - 3,538
   * - detailed route, extracted
     - +8.2
     - +26.6
     - +188.2
     - +8.1
     - 3,538

The flow's hold figures include the 58 ps window at the partitions' clock pins. At TT
the flow reads +124.3 ps of setup and +15.9 ps of hold.

.. list-table:: Before and after the fixes
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 500 (M6, V6)
     - 0
   * - ``VDD`` drop
     - 1.59%
     - 1.13%
   * - ``VSS`` drop
     - 2.03% (partitions at 0 mW)
     - 2.23% (partitions at 44.9 mW)
   * - ``VDD_GPU`` drop
     - not measured (0 mW)
     - 1.52%
   * - pins over the slew limit at SS
     - 8 (0.53 ns)
     - 6 (0.45 ns)
   * - outputs with no buffer
     - 18
     - 0

Sign-off
--------

The whole run (``signoff run`` on a copy of the configuration with the lines below,
output in ``build/signoff/elko_orf_full``) was made on the layout before the last two
changes (the 40% slew margin and the grid trial below). Its results:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - diagnosis
   * - slack, corners
     - pass: setup +13.8 ps at SS, hold +8.0 ps at FF; TT +126.6 and +15.5 ps
     - \-
   * - lvs, grid, placement, parasitics, power, gatesim, bench, equiv, rtl, design
     - pass (lvs 7 of 7 with the partition's GDS merged)
     - \-
   * - ir
     - ``drop/VSS: 2.2336 % (at most 1.8), 15.6 mV at u_part0 (43.195, 164.893)``;
       ``VDD`` 1.13%, ``VDD_GPU`` 1.52%
     - the partition's 44.9 mW enters at one point near its middle, so the top's
       drop at a partition is the spread from that point through M7 and M8. ``VSS``
       also carries the strip's current, and crosses the strip's edge on M9 only at
       ``u_part0`` and ``u_part3`` since the snap of ``u_part1`` and ``u_part2``
       (the joins need equal x).
   * - electrical
     - ``slew/func/SS: 6 pins over; worst load_slew6574/A 0.4501 ns (at most 0.32)``
     - the inverted ``scan_mode`` net, repaired on the global routes' estimate only;
       the 40% margin is the fix
   * - routing
     - ``rules/Lef58EolKeepOut/M5: 14``, at two pins of every partition (local
       x = 14.9 and 79.9 um, y = 0.209 um)
     - the flow's router reads none. The top's wire ends on the pin, and the
       partition's own wire on the same net continues as an obstruction in its
       abstract, so the checker sees two nets. Not yet proved false: the GDS's drc is
       the check that sees both as one.
   * - structure
     - ``unread_input: 23 unread inputs``: ``op_data[41]`` to ``op_data[45]`` and 18
       more
     - reserved bits of the operation, which need an ``[[allow]]`` entry; not a
       layout fault
   * - crossings
     - ``unlisted: 2408 crossings with no [[crossing]] entry``
     - the top's configuration has no ``[[crossing]]`` entries yet; not a layout
       fault

Two checks followed on layouts built in a copy of the tree, with ``--only``:

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - as committed here (40% slew margin)
     - slack passes (setup +14.6 ps, hold +8.1 ps); electrical still fails with
       ``6 pins over; worst load_slew6574/A 0.3848 ns (at most 0.32)``; routing the
       same 14 markers
   * - trial: M9 2.0 um, M7 every 5.4 um for each net
     - ``VSS`` 2.12%, ``VDD`` 1.25%, ``VDD_GPU`` 1.26%; routing the same markers.
       Not kept: more metal on M7 and M9 barely moves ``VSS``

So three items stay open: the ``VSS`` drop (2.1 to 2.2% against 1.8%), the slew of the
inverted ``scan_mode`` net (0.38 ns against 0.32 ns), and the 14 end-of-line markers at
the partitions' pins. For ``VSS`` the next step is to join the ground on M9 across the
strip's edge at every partition again (the partitions' M9 straps should follow the
strip's grid, not their own origin) and to look at where the drop builds up in
``ir/VSS.current.csv``. For the slew, the driver (an INVx1 from synthesis) needs sizing
or a buffer near it before routing. The whole run's ``drc`` had not ended when this
record was written. Flat timing across the levels and the mixed-corner run of case S1
were not run. The top's database in ``build/elko_orf`` is the layout of the whole run,
made before the 40% margin. ``make -f flow/backend.mk elko_orf-gds`` rebuilds the one
that the checks of the first row read.
