part-signoff-8: the partition with the load-store credits, recorded
===================================================================

The partition of commit d9cf4dd (six-beat load-store queues, the write-back candidate
outside the P3 operation's banks) was built from an empty folder and given the whole
sign-off with ``--record``. The first attempt, at d9cf4dd, failed design, bench,
coverage, mutants, gatesim, power and IR drop before any of them ran: the bench's new
directed cases read the latency check's results through ``dut.u_latency_bound``, which
sign-off's bench, built without that module, cannot find, and which its design check
counts as the bench reaching inside the design. With the cases judged by the check
itself (a7ad333) the run ended SIGNOFF PASS with 29 checks passed, and ``record`` wrote
the figures to runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 1147 s
           note: survivor 30 (all): rtl/orf_part.sv:262: 'slot_busy[p3_slot]' stuck at 1, in the logic of p3_alone
           note: survivor 90 (control): rtl/orf_part.sv:262: p3_slot stuck at 1 as the condition of 'slot_busy[p3_slot]', in the logic of p3_alone
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  faults       2 of 2 items passed, 5 s
   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two survivors sit in rule 3's wait for an operation in its first P3 cycle. Since
the candidate changed, the S5 stream's write-back goes outside the FMA's bank, so no run
reached that wait from an operation's first cycle. Run ``latency`` gained that case
(commit c00425f), and both mutants then fail it with 8 edges at the port. The function
checks of the partition were run again at c00425f to show the draw caught.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-6 (4-beat queue)
     - this run
   * - setup at SS (ps)
     - +61.9
     - +65.4
   * - hold at FF (ps)
     - +14.1
     - +14.1
   * - cells after synthesis
     - 39,566
     - 41,556
   * - flip-flops
     - 6,581
     - 6,861
   * - placed cells at the final database
     - 44,995
     - 48,344
   * - cell area (um2)
     - 6,465
     - 6,912
   * - utilization at the final database (%)
     - 64.7
     - 67.1
   * - power at the workload (mW)
     - 45.24
     - 45.75
   * - IR drop, VDD and VSS (%)
     - 0.34 and 0.45
     - 0.37 and 0.47
   * - mutants caught
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - workload (operations per cycle)
     - 0.965
     - 0.954

The placed utilization, which the floorplan check holds to 63% with 3 points either
way, is 65.6% after repair; the final figure includes the clock tree and the routed
repair.
