release-1.0: both levels from a clean checkout
==============================================

Release 1.0 is commit 71260d6. A clone of the repository was made with an empty build
folder and taken through every step of ``make signoff`` with the release bars, then
through ``make handoff`` and the ECO stage, and a second clean clone ran the CI command.
Every step passed, and both levels ended SIGNOFF PASS under ``--release``.

.. code-block:: text

   SIGNOFF PASS orf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS elko_orf: 31 passed; not applicable: frozen, antenna, rebuilt
   ci: 9 passed, 0 failed

The clone was made at ac9d63e, and its layouts were built there from the empty folder.
It was then brought to 96acd48 for the partition's release run and to 71260d6 for the
top's. The commits after ac9d63e change only the records in runs/ (the recorded figures
among them), the README, the plan and the pictures, none of which a layout stage reads:
each stage's stamp was recomputed after each update and none changed, so nothing was
rebuilt. ``make signoff`` was run as its four steps, in its order, with the sign-off
command called directly for the top, because the make target of the top's run also
reruns the partition's.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - layouts of both levels, from an empty build folder
     - ``make orf_part-gds elko_orf-gds``
     - both levels routed, GDS written; the final DEF and GDS of each level equal
       byte for byte those of the runs part-signoff-6 and top-signoff-4
   * - netlists for the checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final netlists flat-netlists``
     - written
   * - partition sign-off, at 96acd48
     - ``make signoff-orf_part SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; record 18 of 18, faults 2 of 2
   * - top sign-off, at 71260d6
     - ``nice signoff run signoff/elko_orf.toml --release``
     - SIGNOFF PASS, 31 checks passed, 3 not applicable; levels passed on the
       partition's run, record 19 of 19, faults 9 of 9
   * - the project's own checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final netlist-sims
       flat-timing flat-mixed check-vt``
     - scan shift 36 of 36, control outputs from X 8 of 8, power cycle 10 of 10, flat
       timing 12 of 12, mixed corners 8 of 8, SLVT share 3 of 3
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases, which the stage check found
       built from the checkout's inputs; the layout tool's reader took 24 UPF commands
       and refused the 4 isolation strategies that name the clamps
   * - ECO stage
     - ``make orf_part-eco elko_orf-eco``
     - nothing to fix at either level; DEF equal to the final stage's;
       ``check_flow.py`` 7 of 7 at both levels
   * - CI, in a second clean clone at 71260d6 with an empty ``HOME``
     - ``bash .ci/run``
     - 9 of 9 steps passed, in about 29 minutes

Figures against the README's targets:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - setup at SS, 909 ps
     - positive slack
     - partition +61.9 ps, top +43.8 ps; flat +36.8 ps, mixed corners +29.1 ps
   * - hold at FF
     - positive slack
     - partition +14.1 ps, top +11.6 ps; flat +12.1 ps, mixed corners +12.1 ps
   * - sustained throughput
     - at least 0.9 operations per cycle
     - 0.965 (goal ``bench_ipc`` passes)
   * - operation to FMA inputs
     - within 7 cycles of its port register
     - at most 7 for every operation that the interface holds to the bound (bench
       assertion, every run); open misses: 8 to 9 edges behind a load-store room wait
       (L1), 8 edges in the slot that a forcing dispatch frees (L2)
   * - outline, die area goals
     - at most 20,000 and 110,000 um2
     - 19,440 and 106,860 um2 (goals pass)
   * - cells, ``LANES`` = 4
     - about 70,000 a partition, 30,000 in the top
     - 39,566 and 17,612 after synthesis, below the estimates
   * - SLVT share
     - at most 25%
     - 10.5% partition, 3.3% top, 9.6% whole design
   * - IR drop
     - 0.6% partition, 1.8% top
     - partition 0.34% and 0.45%; top from the bumps 0.87%, 1.08% and 1.31%
   * - power cycle, partition outputs unknown
     - no top output unknown
     - 10 of 10

The self-contained constraints of the hand-off time the port paths exactly as the
project's constraints do on inputs, and up to 51.9 ps worse on outputs at SS, because a
fixed number cannot take the clock-path credit that a reference register gives.

Open at this release, as the README and *Elko-ORF design review* list them: the latency
bound's cases L1 and L2 (``signoff/pending``, project keys), the cell counts below the
estimates, the top's control mutant that cannot reach the ports, the layout tool's
UPF reader that refuses the isolation strategies naming existing clamps, the sensor
square that the top's abstract covers with obstructions, and the DRC deck's sample
windows.
