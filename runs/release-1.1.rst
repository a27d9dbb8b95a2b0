release-1.1: both levels from a clean checkout
==============================================

Release 1.1 is commit 0d53a49, with the load-store credits and the new
write-back candidate of review cases L1 and L2. A clone of the repository was made at
ff5370c with an empty build folder, and both levels were built there to GDS. The clone
was then brought to 0d53a49, which changes only the pending list's keys and the
verification document. Each stage's stamp was recomputed and none changed, so nothing
was rebuilt. Every other step ran at 0d53a49: ``make signoff`` as its four steps, with
the release bars and the sign-off command called directly for the top (the make target
of the top's run also reruns the partition's), then ``make handoff`` and the ECO stage.
A second clean clone ran the CI command at ff5370c and a third at 0d53a49.

.. code-block:: text

   SIGNOFF PASS orf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS elko_orf: 31 passed; not applicable: frozen, antenna, rebuilt
   ci: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - layouts of both levels, from an empty build folder
     - ``make orf_part-gds elko_orf-gds``
     - both levels routed and GDS written in 17 minutes; the final DEF of each level
       equals byte for byte the one that CI built in its own clone at ff5370c
   * - netlists for the checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final netlists flat-netlists``
     - written
   * - partition sign-off
     - ``make signoff-orf_part SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS in 40 minutes, 30 checks passed, 4 not applicable; record 18 of 18,
       faults 2 of 2, mutants 30 of 30 and 20 of 20
   * - top sign-off
     - ``nice signoff run signoff/elko_orf.toml --release``
     - SIGNOFF PASS in 39 minutes, 31 checks passed, 3 not applicable; levels passed on
       the partition's run, record 19 of 19, faults 9 of 9, mutants 30 of 30 and 18 of
       20
   * - the project's own checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final netlist-sims
       flat-timing flat-mixed check-vt``
     - scan shift 36 of 36, control outputs from X 8 of 8, power cycle 10 of 10, flat
       timing 12 of 12, mixed corners 8 of 8, SLVT share 3 of 3
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases; the layout tool's reader took
       14 UPF commands of the partition and 24 of the top, and refused the top's 4
       isolation strategies that name the clamps
   * - ECO stage
     - ``make orf_part-eco elko_orf-eco``
     - nothing to fix at either level; DEF and GDS equal to the final stage's;
       ``scripts/check_flow.py LEVEL eco`` 7 of 7 at both levels
   * - CI, in clean clones with an empty ``HOME``
     - ``bash .ci/run``
     - 9 of 9 steps at ff5370c (35 minutes, beside the layouts' build) and 9 of 9 at
       0d53a49 (36 minutes, beside the sign-off runs)

The recorded figures of both levels (runs/signoff.csv, from runs part-signoff-8 and
top-signoff-5) came back exactly, since the flow repeats its results. The top's two
control mutants that survived are the ones of top-signoff-5, ``fill_start`` in the load
of the collector's ``op`` and ``!read_pending`` in ``path_empty``. Both are proved
unable to reach a port since commit bbcda5e (*Verification*, section Proofs for the
survivors).

Figures against the README's targets:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
   * - setup at SS, 909 ps
     - positive slack
     - partition +65.4 ps, top +27.9 ps; flat +23.8 ps, mixed corners +23.9 ps
   * - hold at FF
     - positive slack
     - partition +14.1 ps, top +11.9 ps; flat +12.1 ps, mixed corners +12.1 ps
   * - sustained throughput
     - at least 0.9 operations per cycle
     - 0.954 (goal ``bench_ipc`` passes)
   * - operation to FMA inputs
     - within 7 cycles of its port register
     - at most 7 edges for every operation that the bound check holds to it, in every
       bench run; open misses of 8 edges in review cases L2 (remainder) and L6, listed
       in ``signoff/pending``
   * - outline, die area goals
     - at most 20,000 and 110,000 um2
     - 19,440 and 106,860 um2 (goals pass)
   * - cells, ``LANES`` = 4
     - about 70,000 a partition, 30,000 in the top
     - 41,556 and 17,463 after synthesis, below the estimates
   * - SLVT share
     - at most 25%
     - 14.3% partition, 11.3% top, 14.0% whole design
   * - IR drop
     - 0.6% partition, 1.8% top
     - partition 0.37% and 0.47%; top from the bumps 0.90%, 1.08% and 1.28%
   * - power cycle, partition outputs unknown
     - no top output unknown
     - 10 of 10

Open at this release, as the README and *Elko-ORF design review* list them: the latency
bound's remainder of L2 and case L6 (``signoff/pending``, the project's own keys), the
cell counts below the estimates, the partition's utilization of 65.6% against 63%
(within the floorplan check's three points), store bursts that read banks at 0.667
operations a cycle in the performance model, the layout tool's UPF reader that refuses
the isolation strategies naming existing clamps, the sensor square that the top's
abstract covers with obstructions, and the DRC deck's sample windows (40 of 198 at the
partition, 219 of 1,092 at the top). The SRAMs are timed from typical views, so the
slack of paths through them is an estimate.
