part-signoff-1: the partition signs off
=======================================

The whole sign-off of the partition ran on the routed layout of part-route-1 (the
partition's RTL has not changed since commit 869ef8a, and the layout was built from
it), from a clean clone at commit 2ba984b with that layout's netlist, DEF and GDS. It
ended SIGNOFF PASS: 27 checks passed and 7 had nothing to judge. Compared with the
first two whole runs of part-route-1, three changes made the difference: the scan
ports that the layout flow stitches are declared as inserted (``equiv`` and ``rtl``
had failed on the scan outputs and the scan flops' next states), the scan outputs'
buffers are named without brackets (``parasitics``, ``power`` and ``ir`` had failed on
8 unannotated nets), and the testbench's resets rise at time 0 and fall before the
first clock edge (``gatesim`` had failed from random starts, because a reset that is
low from time 0 gives a flop with an asynchronous clear no edge). The run also wrote
runs/signoff.csv, against which later runs are compared.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack at SS (func)
     - +33.4 ps
     - 0
   * - hold slack at FF (func and shift)
     - +7.5 ps
     - 0
   * - clock latency at SS, skew
     - 193.7 ps, 12.1 ps
     -
   * - clock slew at the registers, typical
     - 41.2 ps
     - 60 ps
   * - port registers from the mean arrival
     - 7.1 ps
     - 30 ps
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - workload power
     - 44.9 mW (24.9 mW in the SRAMs)
     -
   * - static IR drop
     - 0.54% (3.8 mV, VSS)
     - 0.6%
   * - utilisation after the tree and repair
     - 64.0%
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants caught, all and control
     - 100%, 100%
     - 85%, 70%

The check lines as the command printed them, without their notes:

.. code-block:: text

   signoff 1.6d: orf_part (block, asap7); logs in build/signoff/orf_part_full
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  macros       7 of 7 items passed, 137 s
   PASS  bench        15 of 15 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  crossings    2 of 2 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  electrical   13 of 13 items passed, 780 s
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  slack        36 of 36 items passed, 788 s
   PASS  corners      11 of 11 items passed, 788 s
   PASS  rtl          7 of 7 items passed, 1260 s
   PASS  routing      5 of 5 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  power        3 of 3 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  exceptions   3 of 3 items passed, 2470 s
   PASS  constrained  19 of 19 items passed, 2470 s
   PASS  clocks       10 of 10 items passed, 2470 s
   PASS  sdc          20 of 20 items passed, 2471 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_banks_ipc=0.562 bench_worst_latency=40 bench_ipc=0.965 bench_cycles=9328 synth_cells=39581 die_area_um2=19440 core_area_um2=18788 cell_area_um2=6342.8 wire_length_um=3.1864e+05 power_mw=44.912 period_ns=0.909 setup_slack_ns=0.03339 hold_slack_ns=0.007537 timed_endpoints=34427 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS orf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What the run did not judge: antennas (the kit has no antenna rules), the levels check
(it belongs to the top), and the SRAMs' timing and power beyond their typical-only
views, so the figures through them are estimates. The DRC deck reported 18,805 markers
that a stock block also carries (``drc_stock_markers``) and none beyond them. IR drop
was fed over the partition's own M6 supply pins; the top's bump-fed analysis adds to
it.
