top-signoff-4: the top with the routed repair's margins, recorded
=================================================================

The top was built on the partition of part-signoff-6 with its own routed repair aiming
at 25 ps of setup and 12 ps of hold (16148b9), and the whole sign-off ran on it with
``--record`` after the partition's run, from a clone whose stage inputs are those of
commit ac9d63e. It ended SIGNOFF PASS with 30 checks passed and 4 that had nothing to
judge, among them ``record``, which wrote the figures to runs/signoff.csv. The levels
check passed on part-signoff-6, and the nine planted faults of the project's own checks
were all caught.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           3 of 3 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 71 s
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2 (69c7161)
     - top-signoff-3 (2f8190d)
     - this run
   * - setup at SS (ps)
     - +20.0
     - +25.5
     - +43.8
   * - hold at FF (ps)
     - +8.7
     - +8.6
     - +11.6
   * - cells after synthesis
     - 17,638
     - 17,401
     - 17,612
   * - placed cells at the final database
     - 25,335
     - not read
     - 26,793
   * - cell area (um2)
     - 3,509
     - 3,558
     - 3,643
   * - power at the workload, whole block (mW)
     - not read
     - 203.9
     - 203.8
   * - IR drop from the bumps, VDD, VDD_GPU, VSS (%)
     - 1.03, 1.08, 1.39
     - not read
     - 0.87, 1.08, 1.31
   * - mutants caught
     - 29 of 30, 20 of 20
     - not read
     - 30 of 30, 19 of 20

The control mutant that survives drops the pending buffer read from the load-return
path's empty test, which cannot reach the ports (*Elko-ORF verification*, section
Sign-off checks). The bars are met. Lines and branches are covered in full.
