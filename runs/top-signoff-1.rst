top-signoff-1: the top's first whole sign-off
=============================================

The whole sign-off of the top ran on the routed top of top-route-1 with the four
partitions merged from their GDS, from a clean clone at commit 31da693, beside a
whole run of the partition on the same partition GDS (written without time stamps),
which ended SIGNOFF PASS with 28 checks passed, record included. The top ended
SIGNOFF FAIL with 25 checks passed and four failed: ``routing``, ``ir``,
``electrical`` and ``levels``. ``levels`` failed only because the partition's run on
this GDS was still going when the top's run reached it; ``--only levels`` afterwards
passed (1 of 1). The other three stand in signoff/pending, so a run in the order of
``make signoff`` (partition first) ends SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack at SS, every mode
     - +14.6 ps
     - 0
   * - hold slack at FF
     - +8.1 ps
     - 0
   * - clock latency at SS, skew at the top's registers
     - 390 ps, 15.0 ps
     -
   * - clock slew at the registers, typical
     - 42.0 ps
     - 60 ps
   * - port registers from the mean arrival
     - 7.4 ps
     - 30 ps
   * - static IR drop, VSS (bump-fed)
     - 2.23% (15.6 mV at ``u_part0``)
     - 1.8%
   * - slew, worst pin (``scan_mode`` inverter net)
     - 0.385 ns
     - 0.32 ns
   * - router checker markers (``Lef58EolKeepOut`` on M5 at partition pins)
     - 14
     - 0
   * - DRC deck violations
     - 0
     - 0
   * - workload power, whole block
     - 203.9 mW
     -
   * - mutants caught, all and control
     - 90%, 95%
     - 85%, 70%

The check lines as the command printed them, without their notes:

.. code-block:: text

   signoff 1.6d: elko_orf (block, asap7); logs in build/signoff/elko_orf
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 173 s
   PASS  structure    7 of 7 items passed, 178 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 509 s
   FAIL  electrical   15 of 19 items passed, 509 s
           fail slew/func/SS: 6 pins over; worst load_slew6574/A 0.3848 ns (at most 0.32), _17403_/A1 0.3833 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst load_slew6574/A 0.3848 ns (at most 0.32), _17403_/A1 0.3833 ns (at most 0.32)
           fail slew/lanes_off/SS: 6 pins over; worst load_slew6574/A 0.3848 ns (at most 0.32), _17403_/A1 0.3833 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        63 of 63 items passed, 514 s
   PASS  corners      14 of 14 items passed, 514 s
   PASS  placement    4 of 4 items passed, 522 s
   PASS  grid         9 of 9 items passed, 988 s
   PASS  bench        16 of 16 items passed, 999 s
   PASS  equiv        6 of 6 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1107 s
   PASS  crossings    11 of 11 items passed, 1129 s
   PASS  coverage     3 of 3 items passed, 1169 s
   PASS  rtl          6 of 6 items passed, 1184 s
   PASS  macros       15 of 15 items passed, 1247 s
   PASS  power        4 of 4 items passed, 1481 s
   PASS  lvs          7 of 7 items passed, 1672 s
   FAIL  routing      4 of 5 items passed, 1767 s
           fail rules/Lef58EolKeepOut/M5: 14 in build/signoff/elko_orf/routing/violations.txt: g_part[0].u_clamp.data_in[141] and inst:u_part0 at 79.872 58.209 um, g_part[0].u_clamp.data_in[141] and inst:u_part0 at 79.896 58.209 um, g_part[1].u_clamp.data_in[141] and inst:u_part1 at 179.856 58.209 um and 11 more
   PASS  clocks       24 of 24 items passed, 1919 s
   PASS  constrained  26 of 26 items passed, 1919 s
   PASS  exceptions   3 of 3 items passed, 1919 s
   PASS  sdc          30 of 30 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 1952 s
   FAIL  ir           2 of 3 items passed, 1998 s
           fail drop/VSS: 2.2336 % (at most 1.8), 15.6 mV at u_part0 (43.195, 164.893)
   PASS  drc          3 of 3 items passed, 2603 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail orf_part: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_banks_ipc=0.562 bench_worst_latency=40 bench_ipc=0.965 bench_cycles=9328 synth_cells=17512 die_area_um2=1.0686e+05 core_area_um2=21990 cell_area_um2=3459.3 wire_length_um=3.2318e+05 power_mw=203.9 period_ns=0.909 setup_slack_ns=0.014605 hold_slack_ns=0.008067 timed_endpoints=33213 exceptions=15 excepted_endpoints=14474 max_delays_ns=5.909
   SIGNOFF FAIL elko_orf (not signed off): 25 passed; failed: routing, ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The causes, as far as they were read: the ground's M9 joins across the strip edge were
lost at ``u_part1`` and ``u_part2`` when the partitions were snapped to the track
pitch, so VSS is fed sideways from the two outer partitions; the inverted
``scan_mode`` net lies on no timed path and was never repaired; and the end-of-line
markers sit where a partition's own wire on the same net appears as an obstruction in
its abstract. Not run: a mixed-corner hold repair (``make flat-mixed`` still misses by
7.8 ps with the top at SS and the partitions at FF).
