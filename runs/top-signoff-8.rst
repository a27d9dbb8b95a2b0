top-signoff-8: the top of release 1.2.1, recorded
==================================================

The top of release 1.2.1 was built in the same clean clone at commit 6d1e200 as
part-signoff-11, against that run's routed partition. Its tree and routing are those of
release 1.2; the final stage now also times the mixed corners and repairs hold there on
extracted wires, with ``scan_en`` free, and gives five clamp gates their RTL names back.
The whole sign-off ran with ``--record`` after the partition's. It ended SIGNOFF PASS
with 30 checks in about 40 minutes, and ``record`` wrote 18 figures to runs/signoff.csv.

The first start of this sign-off stopped at once with ``SIGNOFF ERROR: ... holds files
that signoff did not write; give another --out``: a sign-off of an earlier clone at the
same path, stopped by hand, had written into the new build folder. The folder
``build/signoff/elko_orf`` was removed and the command run again, unchanged.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 448 s
   PASS  ir           3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  clocks       24 of 24 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 2331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 42 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-7 (release 1.2)
     - this run
   * - setup at SS, hold at FF (ps)
     - +28.7, +11.6
     - +26.0, +11.8
   * - cells at the final database, cell area (um2)
     - 28,956, 3,914
     - 29,816, 3,962
   * - clock latency and skew (ns)
     - 0.494, 0.026
     - 0.494, 0.026
   * - power at the workload, without the allowances for IR (mW)
     - 94.47
     - 94.47
   * - IR drop, VDD, VDD_GPU and VSS (%)
     - 0.76, 0.87, 1.04
     - 0.76, 0.87, 1.03
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - planted faults
     - 10 of 10
     - 12 of 12

The final stage's hold repair at the mixed corners added 860 cells (48 um2). Its hold
cells in front of the output stage's registers (``u_lsu.head``) also lie on the paths
from ``lsu_ready`` into them, which are now the worst at +26.0 ps, and the paths from
the ``op_data`` pins into a uniform SRAM's address, the worst in release 1.2, follow at
+28.0 ps. The goals pass: ``workload_power_mw`` 94.47 against at most 150, setup
+26.0 ps against +20, hold +11.8 ps against +8, ``bench_ipc`` 0.954 and the die area of
106,860 um2. The two new planted faults (a clamp gate tied open at bit 164 of
``u_part1``, and ``u_part1``'s reset taken one cycle early) fail the power-cycle run
with the lines that the configuration expects. The control mutant that survives is
the collector's ``fill_start``, which the property proofs show unable to reach a port.

The SRAMs are timed from typical views and their power rests on their Liberty, so
slack through them, the power and the IR drop are estimates. The DRC deck ran on the
windows that sign-off draws, as in every earlier run.
