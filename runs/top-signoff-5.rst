top-signoff-5: the top with the load-store credits, recorded
============================================================

The top of commit d9cf4dd was built from an empty folder on the partition of
part-signoff-8, first with the routed repair's setup margin at 25 ps and then, from the
routing stage, at 40 (commit 583c8fb). The whole sign-off ran on it with ``--record``
from a clone at c00425f, after the partition's run. A first attempt stopped at DRC and
LVS because the top's GDS had not been written after the rebuilt routing (the sign-off
command was started by hand, without make's GDS step); every other check passed there,
with the same figures. The second ended SIGNOFF PASS with 30 checks passed, and
``record`` wrote the figures to runs/signoff.csv.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 1064 s
           note: survivor 91 (control): rtl/orf_collector.sv:38: u_part0.u_collector.fill_start stuck at 1 in 'fill_start && fill_slot == slot', in the logic of u_part0.u_collector.op
           note: survivor 93 (control): rtl/orf_lr_path.sv:53: '!read_pending' stuck at 1, in the logic of u_lr.path_empty
   PASS  ir           3 of 3 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  faults       9 of 9 items passed, 76 s
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's worst setup path runs from ``op_data`` into the odd uniform SRAM's address, the
sequencer's early uniform read, and carries three of the hold buffers that the SRAM's
hold time needs. With the repair aiming at 25 ps it ended at +19.9 ps in the flow after
extraction; at 40 it ended at +22.5 ps, with the next path at +42.3 ps, for 44 um2 more
cell area. Sign-off, which counts the port budget from the top's port registers, reads
+27.9 ps. That is below the +43.8 ps of top-signoff-4, because the rebuilt placement put
this path's buffers differently, and above the +20.0 ps that the closure set as the
floor.

The control survivor in the collector is new. Before the credits a load or store that
waited for room held its collector slot, and the draw caught the mutant through that
wait. *Elko-ORF verification*, section Sign-off checks, argues that it cannot reach the
ports now; it survives all 12 bench runs and 10 more seeds of random traffic, and it was
not proved.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-4
     - this run
   * - setup at SS (ps)
     - +43.8
     - +27.9
   * - hold at FF (ps)
     - +11.6
     - +11.9
   * - cells after synthesis
     - 17,612
     - 17,463
   * - placed cells at the final database
     - 26,793
     - 26,579
   * - cell area (um2)
     - 3,643
     - 3,659
   * - power at the workload (mW)
     - 203.8
     - 204.2
   * - IR drop from the bumps, VDD, VDD_GPU and VSS (%)
     - 0.87, 1.08 and 1.31
     - 0.90, 1.08 and 1.28
   * - mutants caught
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - planted faults caught
     - 9 of 9
     - 9 of 9

On the same layouts the project's own checks pass: flat timing 12 of 12 (setup +23.8
ps, hold +12.1 ps), the mixed-corner sessions 8 of 8 (hold +12.1 and +13.4 ps), the SLVT
share at 14.3% in the partition, 11.3% in the top and 14.0% overall, the scan shift 36
of 36, the control outputs after reset 8 of 8 and the power cycle 10 of 10. The planted
slow output on the partition's ``lsu_valid`` fails flat timing at -247.7 ps.
