release-1.5: the top laid out again for the store-beat mend
===========================================================

Release 1.5 carries the RTL of run store-beats: the top's load-store output stage offers
a store's address beat as soon as it is at its head, unless the power controller's next
state is OFF. The partition's RTL is unchanged, and its layout is release 1.4's byte for
byte (same ``final.def`` and ``final.gds``). The top was laid out again.

The first layout of the mended RTL, with release 1.4's flow, ended with the ``op_data``
paths into the uniform SRAMs at +15.2 ps of setup after the final stage, +16.2 ps in flat
timing and +22.1 ps at sign-off, and with one address pin of the even uniform SRAM at
+6.6 ps of hold (+5.1 ps at sign-off, goal 8 ps). These paths carry both the top's worst
setup and its worst hold. The layouts below were made on scratch copies of the working
tree, each restarting from the stage that its change touched, and read at the final
stage and in flat timing:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - final stage, setup and hold (ps)
     - what was read
   * - 1
     - pad hold on the hold path's own branch (``pad_hold_on_branches``), RVT ``BUFx2``
       counted at 35 ps, aim 12 ps
     - +15.0, +10.8
     - hold mended, setup as before (the first layout had read +16.2 ps in flat timing);
       each routing repair reported that further steps gained less than their area was
       worth
   * - 2
     - as 1, and repair prices a percent of the period at 20% of area
       (``repair_area_per_period``)
     - +24.9, +6.8
     - setup mended; the odd uniform SRAM's pins now short of hold, and no branch with
       65 ps of setup slack on their path
   * - 3
     - as 2, with the final repair's setup aim at 24 instead of 30
     - +21.8, +7.3
     - the repair still left the pins short of hold; taken back
   * - 4
     - as 2, pads in SLVT ``BUFx2`` counted at 20 ps, keeping 24 ps
     - +18.7, +12.2
     - a pad on a pin at +10.4 ps cost its paths 31 ps once extracted
   * - 5
     - as 4, each pad timed after insertion and taken out under its keep
     - stopped
     - the odd SRAM's pad timed at +23.1 ps, under the keep of 24; taking it out stopped
       the stage, since the layout tool had not given the pad the name asked for
       (``hold: pad hold_branch_2 not found``). The released layouts take no pad out, so
       this path of ``pad_hold_on_branches`` is untried: a listed weakness, which stops
       the stage rather than pass
   * - 6
     - as 5, aim 10 ps (sign-off's 8 and a 1.5 ps offset), keep 22 ps
     - +20.0, +10.5
     - flat +19.9 ps, on a path with two RVT hold buffers (83 ps at SS)
   * - 7
     - as 6, RVT buffers on paths under 24 ps in LVT where their hold keeps 12 ps
       (``speed_hold_buffers``)
     - +21.1, +10.5
     - flat 12 of 12 (+21.0 ps), mixed 8 of 8; sign-off read +24.9 ps and +7.7 ps of
       hold on an even SRAM pin that the stage had at +10.4 ps
   * - 8
     - as 7, SLVT cells on the hold paths of pins still under 12 ps in LVT
       (``slow_hold_paths``)
     - +21.1, +12.2
     - one AO332 moved, the pin to +12.4 ps in the stage; released

Layout 7 was signed off once from the clean clone below (commit e04a5b0): SIGNOFF FAIL on
the goal ``hold_slack_ns`` alone (+7.7 ps), with every other check passing. Layout 8 is
the release.

A clone of the repository was made at e04a5b0 with an empty build folder, built with
``make -j4 orf_part-gds elko_orf-gds`` (6 minutes) and signed off with ``make signoff
SIGNOFF_FLAGS=--record``, which passed the partition and failed the top as above. The
clone was then brought to d1cbce4, which changes only the top's final stage, rebuilt
(the partition again byte for byte, the top's ``final.def`` equal to that of layout 8 in
the working tree), and the top was signed off with the record. Later commits change only
documents, run records, the recorded figures and the picture.

.. code-block:: text

   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS orf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS elko_orf: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - partition sign-off with the record (at e04a5b0)
     - ``signoff run signoff/orf_part.toml --record``
     - SIGNOFF PASS, setup +57.6 ps, hold +13.3 ps, workload power 20.132 mW, IR 0.39%
   * - partition sign-off under the release bars (at e04a5b0, the same partition)
     - ``signoff run signoff/orf_part.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 30 checks
   * - top sign-off with the record (at d1cbce4)
     - ``signoff run signoff/elko_orf.toml --record``
     - SIGNOFF PASS, setup +24.9 ps, hold +9.5 ps, faults 12 of 12, workload power
       97.901 mW, IR 1.14%, mutants 96.7% and 95%
   * - top sign-off under the release bars (at d1cbce4)
     - ``signoff run signoff/elko_orf.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 31 checks, the record's figures within their bounds
   * - the project's own checks (at d1cbce4)
     - ``make -k PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final bench netlist-sims
       flat-timing flat-mixed check-vt check-spares check-floorplan``
     - all passed: bench 12 of 12 with both listed latency misses, scan shift 36 of 36,
       control outputs from X 8 of 8, power cycle 13 of 13 at seeds 1 and 2, flat timing
       12 of 12 (setup +21.1 ps, hold +12.2 ps), mixed corners 8 of 8, SLVT 3 of 3,
       spares 11 of 11 at each level, floorplan 9 of 9 and 11 of 11
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases; the sensor square checks 9 of 9
   * - ECO stage
     - ``make eco``
     - nothing to fix at either level (the ECO's own timing of the top: setup +19.4 ps,
       hold +12.3 ps, both above zero, which is all that the stage repairs to)
   * - CI, in a clean clone with an empty ``HOME``
     - ``bash .ci/run`` at e04a5b0 and at d1cbce4
     - 13 of 13 steps passed, in 34 and 36 minutes, each beside a sign-off run

Before and after, from release-1.4 and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - top setup at SS and hold at FF, sign-off (ps)
     - +27.0, +12.1
     - +24.9, +9.5
   * - flat timing at one corner, setup and hold (ps)
     - +21.8, +12.2
     - +21.1, +12.2
   * - block workload power, without allowances (mW)
     - 97.991
     - 97.901
   * - top cells after synthesis and at the final database
     - 22,315, 38,061
     - 22,407, 40,103
   * - top cell area at the final database (um2)
     - 5,225
     - 5,382
   * - SLVT share, partition, top, whole
     - 15.9%, 9.5%, 14.8%
     - 15.9%, 5.7%, 14.0%

The top's hold margin is thinner than release 1.4's (+9.5 against +12.1 ps), on the same
kind of path, an ``op_data`` opcode bit into a uniform SRAM's address. The final stage
reads these pins 1.5 to 2.7 ps above sign-off.

Sign-off's mutants at the top, drawn from the changed RTL, leave survivor 21 in the main
draw (the register port's ``rst_n`` synchronizer bypassed by ``scan_mode`` stuck at 1) and
the collector's ``fill_start`` in the control draw. The second is proved unable to change
a port; the first is neither proved nor told apart by a test, and is listed
(*Elko-ORF verification*, section Sign-off checks).

Still open, as listed in the documents: the two latency misses (review cases L2 and L6),
cell counts below the estimates, the layout tool's UPF reader refusing the clamps'
isolation strategies, DRC on the windows that sign-off draws, typical-only SRAM views,
survivor 21, and the untried undo of a branch pad (layout 5).
