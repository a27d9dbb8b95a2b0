top-signoff-2: the top signs off
================================

The top was rebuilt from synthesis to GDS on the partition of part-signoff-3, with the
flow, constraints and grid of commit 69c7161, and the whole sign-off ran on it from a
clean clone at that commit, after the partition's own run on the same GDS
(part-signoff-4). It ended SIGNOFF PASS with 30 checks passed and 4 that had nothing to
judge, and the pending list holds no item of the top. A first whole run on this layout
with ``--record`` passed every check but ``levels``, which it judged at its start, while
the partition's run was still going; it wrote the figures to runs/signoff.csv, and the
run recorded here compared against them.

Each item that failed in top-signoff-1, and what changed:

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-1
     - cause
     - change
     - this run
   * - ``routing`` rules, Lef58EolKeepOut on M5
     - 14 markers
     - a via just past the end of two partition pins showed as an obstruction in the
       abstract, inside the end-of-line keep-out of the top's wire
     - partition pins 0.288 um deep (d6a120e)
     - 0 violations
   * - ``electrical`` slew at SS
     - 0.385 ns on 6 pins (limit 0.32)
     - the inverted ``scan_mode`` net is constant under case analysis, so slew repair
       never saw it
     - slew repair with case analysis lifted on ``scan_mode`` and ``scan_en`` (7ffd08e)
     - worst 0.246 ns
   * - ``electrical`` port buffers
     - ``rst_n`` without a buffer
     - port buffering skipped it; later its placement buffer was removed by timing repair
     - a port buffer on bare inputs, kept from repair where it drives asynchronous
       clears (7ffd08e, 69c7161)
     - pass
   * - ``ir`` drop on ``VSS``
     - 2.23% (limit 1.8%)
     - M7 every 10.8 um over the partitions, and too little M9 where the partitions'
       ground current crosses into the strip
     - M7 every 5.4 um, M9 every 6.25 um, each bump feeding every strap of its net
       under its pad (ff72da4)
     - 1.39%

Two more items failed on the way, in a whole run at commit efd71bc, and were fixed
before this run. ``gatesim`` failed all 24 runs: from a random
start (seed 1) the partitions' start state was clocked at time zero, and the load-store
queue's assertion fired before any reset had reached it. The assertions now skip time
zero (8c2261c). ``slack`` found setup 3.6 ps short from ``scan_in[17]`` into the first
flop of the ``cfg_clk`` chain, because that port was budgeted against ``clk`` under the
crossing bound. Chain 17's ends are now budgeted against ``cfg_clk`` (4d6fcd6). The
M9 joins of the ground at ``u_part1`` and ``u_part2``, which top-signoff-1 blamed for the
drop, were realigned too (2a59449), but that alone left ``VSS`` at 2.24%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack at SS (func), worst path
     - +20.0 ps, ``op_data[0]`` to a uniform SRAM's address
     - 0
   * - hold slack at FF (func and shift)
     - +8.7 ps
     - 0
   * - flow's own final report, SS setup and FF hold
     - +15.2 ps, +9.9 ps
     -
   * - port registers from the mean arrival, SS
     - 8.1 ps (clk), 0.6 ps (cfg_clk)
     - 45.5 ps, 250 ps
   * - clock slew at the registers, typical
     - 38.8 ps
     - 60 ps
   * - slew, worst pin at SS
     - 0.246 ns
     - 0.32 ns
   * - static IR drop from the bumps, VDD, VDD_GPU, VSS
     - 1.03%, 1.08%, 1.39%
     - 1.8%
   * - router violations, sign-off's checker, DRC deck
     - 0, 0, 0
     - 0
   * - workload power, whole block
     - 203.9 mW
     -
   * - cell area after routing
     - 3,509 um2
     -
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 85%, 70%
   * - coverage, lines and branches
     - 100%, 100%
     - 90%

The survivor inverts the tail of a partition's scan chain at the scan-output gate
(``orf_scan_gate.sv``), which shows only with ``scan_mode`` at 1.

The check lines as the command printed them, without their notes:

.. code-block:: text

   signoff 1.6d: elko_orf (block, asap7); logs in build/signoff/elko_orf
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  rtl          6 of 6 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  slack        63 of 63 items passed, 220 s
   PASS  corners      14 of 14 items passed, 221 s
   PASS  bench        16 of 16 items passed, 382 s
   PASS  crossings    11 of 11 items passed, 407 s
   PASS  grid         9 of 9 items passed, 416 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  macros       15 of 15 items passed, 625 s
   PASS  power        4 of 4 items passed, 680 s
   PASS  routing      5 of 5 items passed, 816 s
   PASS  lvs          7 of 7 items passed, 889 s
   PASS  exceptions   3 of 3 items passed, 947 s
   PASS  clocks       24 of 24 items passed, 948 s
   PASS  constrained  26 of 26 items passed, 948 s
   PASS  sdc          30 of 30 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  ir           3 of 3 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1729 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own scripts on the same layouts (``make netlist-sims flat-timing
flat-mixed check-vt check-floorplan``): scan shift through all 18 chains, control outputs
from X and the power cycle passed 36, 8 and 10 checks, flat timing 12 of 12, the mixed
corners 8 of 8 (boundary hold +23.8 ps with the top at FF, +36.0 ps with the top at SS),
the SLVT share 9.0% of the whole design, and the floorplan checks 9 and 11.

Not checked here: the DRC deck ran on 219 of the die's 1,092 windows, as the command
draws them, and the SRAMs and the partition are timed by typical or model views where the
notes say so.
