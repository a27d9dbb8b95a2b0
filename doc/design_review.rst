Elko-ORF design review
======================

Before any design work the plan was reviewed by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and its area, pin, timing and power
budgets. Only faults that could be shown with a failing case were kept. Each row gives
that case, how serious it was, what changed, and the run or check that covers it. The
bench runs are the top-level testbench's, selected with ``+test=NAME``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one dispatch a cycle, four buffer entries are always reserved for results
       in F1 to F4. A write-back rule of "fewer than four free" therefore fired on
       nearly every result, and its consumer then read the bank again, which left
       0.9 instructions per cycle out of reach.
     - serious
     - Write back only when a dispatch finds the buffer full, and early only while at
       most one entry is free and the entry's bank is idle.
     - ``model/perf.py``, bench run ``workload`` (``FIGURE ipc`` at least 0.9)
   * - R2
     - When the oldest entry's bank was busy with a read, the next dispatch waited a
       whole cycle for the forced write-back. With uncorrelated banks this gave 0.61
       to 0.73 instructions per cycle.
     - serious
     - The forced write-back hands its entry to the waiting dispatch in the same cycle,
       and early write-backs use idle bank cycles. The workload's mix and kill rate are
       specified.
     - ``model/perf.py``, ``make model``, bench run ``banks``
   * - R3
     - Every load return went through a single-port load-return SRAM, written and then
       read, so a continuous stream drained at one return every two cycles and every
       load paid two extra cycles.
     - serious
     - A return goes from the input register straight to the partitions when they can
       take it. Only returns that back up are written to the SRAMs.
     - bench runs ``lr_stream`` (one return a cycle) and ``workload``
   * - R4
     - Of two back-to-back operations with all six sources in bank 0, the second
       reached the FMA inputs 9 cycles after its port register, against a bound of 7.
     - serious
     - The bound is stated for an operation not held by older ones, its own bank and
       uniform-SRAM conflicts included.
     - bench run ``latency`` (asserts the bound, reports the worst case of the rest)
   * - R5
     - An FMA with two uniform sources in the even SRAM needs two reads of a
       single-port SRAM in one cycle. With even uniform reads every cycle, a
       register-port write never got the SRAM and ``cfg_ack`` never came.
     - serious
     - T1 holds one cycle for each extra read of one uniform SRAM, and a waiting
       register-port write takes the SRAM after at most four cycles.
     - bench run ``uniform``
   * - R6
     - A pulse on ``rst_n`` while OFF, with the rail removed, sent the controller to
       ON and opened the clamps onto an unpowered partition. A top reset in ON also
       left the partition queues full while the top's credits went back to full.
     - serious
     - A reset enters OFF, which is left only through RESTORE (rail good, partition
       reset, then clamps open). DRAIN is entered on the level of ``pwr_req``.
     - bench runs ``reset_clk`` and ``power``, and the power-cycle simulation on the
       final netlists (not built yet)
   * - R7
     - With synchronous resets, a fall of ``rst_n`` reached the ready registers only
       at the third edge, so three operations and three returns were accepted during
       reset. ``cfg_ack`` had a window of 10 to 15 ns.
     - serious
     - Reset synchronizers with an asynchronous clear, off the chains and bypassed by
       ``scan_mode``, gate the ready outputs, ``lsu_valid`` and ``cfg_ack`` directly.
     - bench runs ``reset_clk`` and ``reset_cfg`` (no handshake while its reset pin is
       low)
   * - R8
     - The power-cycle simulation forced partition outputs unknown for the whole of
       OFF, so unknowns passed the clamps in the cycles before they closed and a
       correct design failed.
     - minor
     - Force unknowns only while the clamps are closed, from their closing until the
       partition reset ends in RESTORE.
     - power-cycle simulation on the final netlists (not built yet)
   * - R9
     - SRAM power was counted twice (Liberty figure plus stated figure), and the IR
       split gave the top too little. The top's grid alone was expected to drop 1.5
       to 3.0% against its share of 1.6%.
     - serious
     - Each SRAM counts at no less than its stated figure, so only the 64x256 gets
       1.0 mW added. The split is 2.25% top and 0.75% partition at 1.25 times peak,
       1.8% and 0.6% at workload power.
     - signoff's ``ir`` check at both levels, fed from the bump positions at the top
   * - R10
     - M1 and M2 rails and M6 straps all run east-west, and M5 straps were planned
       only over the SRAMs, so no standard-cell row reached the grid.
     - serious
     - Vertical M5 straps across the whole partition join the rails, the SRAMs' M4
       stripes and M6.
     - signoff's ``grid`` check at the partition, and the flow's check for unconnected
       supplies in CI
   * - R11
     - The credit loop between the top and the instruction queue closes in exactly
       four cycles against a four-entry queue, so any extra delay stalls issue.
     - minor
     - The queue has at least five entries (six are built).
     - bench run ``workload`` (no credit stall at full issue rate)

Second reading
--------------

A second reading of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - finding
     - failing case
     - severity
     - fix or decision
     - status
   * - S1
     - The top's tree is balanced against the partition's insertion delay, but the
       logic and GPU rails are regulated apart. With the partition 25% slower its
       capture clock arrives about 50 ps late, hold fails on top to partition paths and
       partition to top paths lose the same in setup, while every run with both levels
       at one corner passes.
     - serious
     - A flat timing run at mixed corners (top fast with partitions slow, and the
       reverse) in the project's flat-timing script, with 50 ps of skew kept in the
       boundary budgets.
     - Fixed in the top's repair. Paths into a partition are repaired with 50 ps more
       hold uncertainty at its clock pin, and paths out of it with a 50 ps minimum
       delay from its clock pin. ``make flat-mixed`` (*Elko-ORF flat timing*) times the
       boundary of the routed levels at opposite corners: hold passes with the top at
       SS and the partitions at FF (+9.5 ps, where it missed by 7.8 ps on 34 paths
       from the partitions' load-store queue before the minimum delay) and in the
       reverse case, and setup passes both ways. Signoff's ``slack`` check times each
       level alone and cannot see this case.
   * - S2
     - With collectors dispatching out of order, a later load could overtake an
       earlier store to the same address on the load-store port.
     - serious
     - None needed. P3 to P5 run strictly in order (*Elko-ORF microarchitecture*,
       section Pipeline), and beats keep the order of the operations (*Elko-ORF
       interface*, section Load-store port).
     - Handled by design. Covered by bench run ``order``.
   * - S3
     - After a reset of ``clk`` alone, an old load return with the same tag could be
       taken for a new load, and a store could lose its data beat across the reset.
     - serious
     - The load-store unit must be reset by the same ``rst_n`` and drop this core's
       outstanding loads and partial stores (*Elko-ORF interface*, section Reset).
     - Fixed in the interface. Covered by bench run ``reset_clk``.
   * - S4
     - An early wake-up: ``pwr_req`` falls while the rail is still good but on its
       way down. RESTORE opens the clamps, and then the rail collapses under them.
     - serious
     - The PMIC keeps ``pwr_req`` at 1 until the rail is back or was never removed,
       and the controller closes the clamps and goes to OFF whenever
       ``pwr_rail_good`` falls in ON, DRAIN or RESTORE.
     - Fixed in the interface and the power controller. Covered by bench run
       ``power``.
   * - S5
     - A forced write-back for an older operation takes the bank of a younger
       operation that has three sources in that bank. The younger one reaches the FMA
       inputs after 8 cycles although it met the plan's stated conditions.
     - minor
     - The bound is stated for an operation whose older operations neither wait for a
       buffer entry nor hold a bank (*Elko-ORF interface*, section Latency). The
       forced write-back keeps first priority, because rule 3 hands its entry to the
       waiting dispatch in the same cycle, and a rule to yield would need slack
       bookkeeping in P3.
     - Open as a design choice. Bench run ``latency`` reports the worst latency of
       such operations.
