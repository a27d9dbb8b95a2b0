part-signoff-9: the partition from a clean build, recorded
==========================================================

The partition was built from an empty build folder in a clean clone, made at ff5370c
for release 1.1 and brought to commit db80890. The change of the tool notes' make
include at that commit is an input of every stage, so every stage ran again, from
synthesis to GDS, and the final DEF came out byte for byte equal to release 1.1's and to
the one that CI built in its own clone. The whole sign-off then ran with ``--record`` at
db80890, with the bench that has the L6 case and the listed-miss keys (commit 799a777).
It ended SIGNOFF PASS in 40 minutes, and ``record`` wrote the same 16 figures to
runs/signoff.csv, which is unchanged.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 1992 s
   PASS  faults       2 of 2 items passed, 2 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-8
     - this run
   * - setup at SS (ps)
     - +65.4
     - +65.4
   * - hold at FF (ps)
     - +14.1
     - +14.1
   * - cells after synthesis
     - 41,556
     - 41,556
   * - cell area (um2)
     - 6,912
     - 6,912
   * - power at the workload (mW)
     - 45.75
     - 45.75
   * - IR drop, VDD and VSS (%)
     - 0.37, 0.47
     - 0.37, 0.47
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20

The worst setup path is inside an FMA lane (``f1_tree_rows`` to ``f2_magnitude`` of lane
3), as before. The SRAMs are timed from typical views and their power is the stated
figure, so slack through them and the IR drop are estimates. The DRC deck ran on the
windows that the command draws, as in every run.
