part-signoff-6: the partition with the routed repair's margins, recorded
========================================================================

The partition of part-signoff-5 was routed again with the routed repair aiming at
40 ps of setup and 12 ps of hold (5b16910), on the same placement, and the whole
sign-off ran on it with ``--record`` from a clone whose stage inputs are those of
commit ac9d63e. It ended SIGNOFF PASS with 29 checks passed and 5 that had nothing to
judge, among them ``record``, which wrote the figures to runs/signoff.csv. The planted
faults of the floorplan and scan check were caught (2 of 2).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  faults       2 of 2 items passed, 5 s
   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-4 (ff72da4)
     - part-signoff-5 (2f8190d)
     - this run
   * - setup at SS (ps)
     - +38.0
     - +27.6
     - +61.9
   * - hold at FF (ps)
     - +8.4
     - +7.9
     - +14.1
   * - cells after synthesis
     - 39,581
     - 39,566
     - 39,566
   * - placed cells at the final database
     - 43,938
     - 43,826
     - 44,995
   * - cell area (um2)
     - 6,355
     - 6,383
     - 6,465
   * - utilization (%)
     - 64.0
     - 64.2
     - 64.7
   * - power at the workload (mW)
     - 45.05
     - 45.08
     - 45.24
   * - IR drop, VDD and VSS (%)
     - 0.41 and 0.46
     - 0.45 (worst)
     - 0.34 and 0.45
   * - mutants caught
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20

The margins took 1,169 more cells at the final database and 1.3% more cell area; the
power rose by 0.4%. Lines and branches are covered in full.
