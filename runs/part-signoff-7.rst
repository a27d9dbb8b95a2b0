part-signoff-7: the partition with eight-beat load-store queues
================================================================

The first layout of the load-store credits and the new write-back candidate (commit
50b9ea3, the queues at 8 beats) was built from an empty folder and given the whole
partition sign-off without ``--record``. Every physical and functional check passed,
but the run was not signed off, for three reasons. ``record`` failed as expected, since
the figures moved with the design (synthesized cells 43,641 against the recorded
39,566, cell area 7,159 against 6,465 um2). ``faults`` stopped before planting a fault,
because the floorplan check that both faults run failed on the clean design:

.. code-block:: text

   FAIL  utilization: 67.0% of a 18788 um2 core (63 +-3)
   ERROR faults       0 of 2 items passed, 2 s
   FAIL  record       11 of 18 items passed, 0 s
   SIGNOFF FAIL orf_part (not signed off): 28 passed; failed: faults, record

The four extra queue entries cost 561 flip-flops and about 3,500 other cells, 640 um2
of cells after repair. At 90 x 216 um the partition then sits 4 points above the
planned 63% utilization, and the outline goal (20,000 um2) leaves too little room to
grow it back to 63%. The queues were cut to 6 beats, and the credit now comes back at
the edge at which the beat leaves the queue rather than an edge later, so that a burst
of stores with immediate sources still leaves one beat an edge (commit d9cf4dd). The
repaired partition is then at 65.6%.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-6 (4-beat queue)
     - this run (8 beats)
     - 6 beats, after repair
   * - cells after synthesis
     - 39,566
     - 43,649
     - 41,564
   * - flip-flops
     - 6,581
     - 7,142
     - 6,861
   * - utilization after repair (%)
     - 63.3 (placed)
     - 67.0
     - 65.6
   * - setup at SS (ps)
     - +61.9
     - +58.7
     - \-
   * - hold at FF (ps)
     - +14.1
     - +14.2
     - \-

Its setup, hold, IR drop, DRC and LVS all passed, so the 8-beat queue was feasible
electrically; only the floorplan's utilization target ruled it out. The store-burst
workload of the performance model gives 0.889 with 8 beats and 0.667 with 6.
