top-signoff-6: the top from a clean build, recorded
===================================================

The top was built in the same clean clone as part-signoff-9, at commit db80890, against
that run's routed partition, and every stage ran again from synthesis. Its final DEF
came out byte for byte equal to release 1.1's and to CI's. The one input that changed
for sign-off is the partition's power in the top's IR analysis, now 45.8 mW from the
partition's current sign-off (part-signoff-8 and -9) in place of 44.9 mW from
part-signoff-1. The whole sign-off ran with ``--record`` and ended SIGNOFF PASS in 35
minutes. ``record`` renewed runs/signoff.csv, where only the top's power moved.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  ir           3 of 3 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       9 of 9 items passed, 51 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-5
     - this run
   * - setup at SS (ps)
     - +27.9
     - +27.9
   * - hold at FF (ps)
     - +11.9
     - +11.9
   * - power at the workload (mW)
     - 204.17
     - 207.77
   * - IR drop, VDD, VDD_GPU and VSS (%)
     - 0.90, 1.08, 1.28
     - 0.90, 1.10, 1.31
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The top's power rose by four times the partition's 0.9 mW, and the drop on the
partitions' rail and on VSS with it, still well inside the top's 1.8%. The two control
survivors are those of top-signoff-5, the collector's ``op`` load with ``fill_start``
stuck at 1 and ``!read_pending`` dropped from ``path_empty``, which ``make formal``
proves unable to reach a port (*Elko-ORF verification*, section Proofs for the
survivors).

The project's own checks ran on the same layouts at db80890 (``make bench netlist-sims
flat-timing flat-mixed check-vt``, 8 minutes): bench 12 of 12 with both listed misses
printed, scan shift 36 of 36, control outputs from X 8 of 8, power cycle 10 of 10, flat
timing 12 of 12, mixed corners 8 of 8 and SLVT share 3 of 3. The SRAMs are timed from
typical views and their power is the stated figure, so slack through them and the IR
drop are estimates.
