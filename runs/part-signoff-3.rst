part-signoff-3: the partition with deeper pins, routed again and signed off
=========================================================================

The partition's pins were made 0.288 um deep (commit d6a120e), so the partition was
built again from synthesis to GDS with the flow of commit 8e0ad3f (RTL unchanged since
e7fc017), and the whole sign-off ran on it from a clean clone at that commit. It ended
SIGNOFF PASS with 28 checks passed and 6 that had nothing to judge.

With 0.192 um pins, the router had reached two pins (``lsu_data[117]`` and
``lr_data[24]``) with an M5 wire that ran 12 nm past the pin's end to a via. The
abstract kept that via's metal as an M5 obstruction just beyond the pin, inside the
end-of-line keep-out of the top's wire on the same pin, which gave the top's sign-off
its 14 ``Lef58EolKeepOut`` markers. With the deeper pins, the new abstract has no M5
obstruction within 0.35 um of the south edge.

The RTL's assertions were then changed to skip time zero (commit 8c2261c), which leaves
the synthesized logic and the layout byte for byte as they were, and the bench's latency
figure moved from 40 to 37 with the new checks of commit a401f3e. Two more whole runs on
the same GDS followed: at commit 4d6fcd6 every check passed but ``record``, on that
figure alone, and at commit ff72da4 with ``--record`` the run ended SIGNOFF PASS with
27 checks passed and the figures written to runs/signoff.csv (part-signoff-4).

Both levels went from a clean stage chain to GDS in about 14 minutes on four threads,
and a second run from the clock tree on gave the same netlist, DEF and abstract byte for
byte.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1
     - this run
     - limit
   * - setup slack at SS (func)
     - +33.4 ps
     - +38.0 ps
     - 0
   * - hold slack at FF (func and shift)
     - +7.5 ps
     - +8.4 ps
     - 0
   * - flow's own final report, SS setup and FF hold
     - \-
     - +30.6 ps, +8.9 ps
     -
   * - clock slew at the registers, typical
     - 41.2 ps
     - 42.0 ps
     - 60 ps
   * - port registers from the mean arrival, SS
     - 7.1 ps
     - 6.4 ps
     - 30 ps (func)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0
   * - workload power
     - 44.9 mW
     - 45.0 mW
     -
   * - static IR drop, VDD and VSS
     - 0.54% (VSS)
     - 0.41%, 0.46%
     - 0.6%
   * - cell area after routing
     - 6,343 um2
     - 6,355 um2
     -

The check lines as the command printed them, without their notes:

.. code-block:: text

   signoff 1.6d: orf_part (block, asap7); logs in build/signoff/orf_part
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  macros       7 of 7 items passed, 131 s
   PASS  bench        15 of 15 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  crossings    2 of 2 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  electrical   13 of 13 items passed, 474 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  slack        36 of 36 items passed, 480 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  routing      5 of 5 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  power        3 of 3 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 1910 s
   PASS  constrained  19 of 19 items passed, 1911 s
   PASS  clocks       10 of 10 items passed, 1911 s
   PASS  sdc          20 of 20 items passed, 1912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS orf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not checked here: the DRC deck ran on 40 of the die's 198 windows, as the command
draws them, and the SRAM views are typical only, so paths through the SRAMs are
estimates at SS and FF.
