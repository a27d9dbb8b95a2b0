top-signoff-7: the clock-gated top, recorded
============================================

The top of release 1.2 was built in the same clean clone at commit 7069d21 as
part-signoff-10, against that run's routed partition, and the whole sign-off ran with
``--record`` after the partition's. It ended SIGNOFF PASS with 30 checks in about 40 minutes,
and ``record`` wrote 18 figures to runs/signoff.csv.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 236 s
   PASS  slack        63 of 63 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 647 s
   PASS  ir           3 of 3 items passed, 1481 s
   PASS  mutants      2 of 2 items passed, 1728 s
   PASS  clocks       24 of 24 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 63 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-6 (release 1.1)
     - this run
   * - setup at SS, hold at FF (ps)
     - +27.9, +11.9
     - +28.7, +11.6
   * - cells after synthesis, top and whole block
     - 17,463, 183,687
     - 16,022, 154,038
   * - cell area at the final database (um2)
     - 3,659
     - 3,914
   * - clock latency and skew (ns)
     - 0.401, 0.020
     - 0.494, 0.026
   * - power as counted (mW)
     - 207.77
     - 164.57
   * - power at the workload, without the allowances for IR (mW)
     - 205.77
     - 94.47
   * - IR drop, VDD, VDD_GPU and VSS (%)
     - 0.90, 1.10, 1.31
     - 0.76, 0.87, 1.04
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - planted faults
     - 9 of 9
     - 10 of 10

The goals pass: ``workload_power_mw`` 94.47 against at most 150 (the power less 4 x 8 x
1.9 mW, 2 x 3.9 mW and 2 x 0.75 mW of allowances), setup +28.7 ps against +20, hold
+11.6 ps against +8, ``bench_ipc`` 0.954 and the die area of 106,860 um2. The worst setup
paths run from the ``op_data`` pins into the uniform SRAMs' address, as in release 1.1.
Gating the sequencer's registers had cut them to +13.1 ps in a sign-off of an earlier
build (review case G6), and the top now gates only its queues. The clock's port
registers lie within 16.7 ps of their mean arrival at SS (the bound is 45.5 ps). The
tree reaches the top's registers 203 to 535 ps after the clock pin at SS in the flow's
final report, against 176 to 437 ps in release 1.1, because each partition's tree behind
its clock pin is now deeper.

The new planted fault ``part_register_gate_test_pin_tied`` (a synthesized clock gate's
test pin tied low in the partition's netlist) fails the scan-shift run, and so does
``top_scan_out_gate_open`` again, which an earlier build with the top's chain shares
behind the partition chains had let pass. The control mutant that survives is the
collector's ``fill_start`` in the load of ``op``, which the property proofs show unable to
reach a port (*Elko-ORF verification*, section Proofs for the survivors). The other
survivor of release 1.1, ``!read_pending`` in ``path_empty``, is now set aside by the
command, and so is ``op_want[0]`` stuck at 1 in the uniform SRAM's chip enable, which
changes only the SRAM's pins while it is idle.

The SRAMs are timed from typical views and their power rests on their Liberty, so slack
through them, the power and the IR drop are estimates. The DRC deck ran on the windows
that the command draws.
