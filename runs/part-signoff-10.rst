part-signoff-10: the clock-gated partition, recorded
====================================================

The partition with its SRAMs behind clock gates and its register groups gated by
synthesis was built from an empty build folder in a clean clone at commit 7069d21 for
release 1.2, and the whole sign-off ran there with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``). It ended SIGNOFF PASS in 27 minutes, and ``record`` wrote 17
figures to runs/signoff.csv, the new goal figure ``workload_power_mw`` among them. The
final DEF is byte for byte the one that CI built in its own clone at the same commit, and the top's is too.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  power        3 of 3 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 4 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-9 (release 1.1)
     - this run
   * - setup at SS, hold at FF (ps)
     - +65.4, +14.1
     - +52.5, +14.1
   * - cells after synthesis
     - 41,556
     - 34,504
   * - cell area at the final database (um2)
     - 6,912
     - 6,507
   * - utilization after placement and repair, at the final database
     - 65.6%, 67.1%
     - 61.9%, 64.9%
   * - clock latency and skew (ns)
     - 0.201, 0.017
     - 0.247, 0.037
   * - power at the workload (mW)
     - 45.75
     - 20.95
   * - power for IR, with 8 x 1.9 mW on the SRAMs (mW)
     - 45.75
     - 36.15
   * - IR drop, VDD and VSS (%)
     - 0.37, 0.47
     - 0.35, 0.38
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The goals pass: ``workload_power_mw`` 20.945 against at most 32 (the power less the SRAMs'
allowance for IR), setup +52.5 ps against +20, hold +14.1 ps against +8, and the die
area of 19,440 um2. The clock's port registers lie within 19.6 ps of the mean arrival at
SS (the bound is 45.5 ps), and the worst clock slew is 38.1 ps at TT. The power by group
and the gates' activity are in run power-2. The SRAMs are timed from typical views and
their power rests on their Liberty, so slack through them, the power and the IR drop are
estimates. The DRC deck ran on the windows that the command draws, as in every run.
