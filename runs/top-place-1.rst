top-place-1: first placement of the top level
=============================================

The top level was synthesized with the four partitions as black boxes, timed by the
partition's placed views (18,557 cells, 4,385 flops), and placed on a 390 x 274 um
die: the partitions in one row along the north edge at x = 0, 100, 200 and 300 um,
over a 58 um strip that holds the top's logic, the two uniform-register SRAMs at its
west end and the two load-return SRAMs under the channels between partitions 0 and 1
and between 2 and 3. The strip's own utilization is 31.9%, since it must be as wide as
the four partitions.

Placed timing at SS missed the clock by 129 ps (TNS -4,560 ps, 69 endpoints). The
paths have two causes, both in the RTL.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - endpoints
     - cause
   * - partition ``lsu_valid`` through the clamps and an AND of all four, back as
       ``lsu_pop``
     - -129 to -99
     - 4
     - a combinational round trip across the partition boundary; the partition's view
       wants ``lsu_pop`` 514 ps before the edge
   * - ``op_data`` pins to the scoreboard's ``head_row`` register
     - -86 to -55
     - 65
     - the new head's warp selects one of 16 rows of 64 pending bits straight from the
       pins, 14 cells deep after a 410 ps input delay

The first fix makes ``lsu_pop`` leave a top flop that says whether the output stage
has room, and lets each partition pop only when it has a beat. The second makes the
row selection shallow. Both are RTL changes to the top and the partition's load-store
queue.

The first run also showed the scan outputs and ``scan_en`` as the worst paths
(-369 ps), because the functional mode left ``scan_en`` free. The functional and
lanes-off constraints now set ``scan_en`` to 0, with their reason written beside them.

Also from this run: the ``clk`` scan chain of the top holds 4,298 flops, a little over
the plan's 4,000, and ``check_power_grid`` passes on ``VDD``, ``VDD_GPU`` and ``VSS``.
Not measured: hold, the clock tree, routing and IR drop.
