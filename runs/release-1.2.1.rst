release-1.2.1: the mixed-corner hold closed
===========================================

Release 1.2.1 is commit 6d1e200. Release 1.2 had met every target of its job but one
margin floor: with the top at SS and the partitions at FF, 25 paths from the partitions'
load-store queues into the top's output stage missed hold by 18.0 ps in the
mixed-corner flat run, and shift-mode hold from the top into the partitions was +1.2 ps
the other way. In this release the top's final stage times the two rails at opposite
corners itself and repairs hold there on extracted wires, with ``scan_en`` free so that
the chains into the partitions are timed too (run mixed-corners-1). The final stage also
gives the five clamp gates that timing repair had rebuilt under names of its own their
RTL names back, since the UPF names every clamp, and the power-cycle check now reads
every clamp gate and each partition's reset count, with two new planted faults for it.
The RTL, the testbench, the partition and the top's tree and routing are those of
release 1.2.

A clone of the repository was made at 6d1e200 with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there: both levels built to GDS in 7 minutes, and
part-signoff-11 passed. The top's sign-off stopped at once the first time, because a
stopped sign-off of an earlier clone at the same path had written into the new build
folder (run top-signoff-8 says how), and it ran again by hand with the same command,
followed by the own checks step of ``make signoff``. Everything below ran at 6d1e200. A
second clean clone ran the CI command at the same commit.

.. code-block:: text

   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS orf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS elko_orf: 31 passed; not applicable: frozen, antenna, rebuilt
   ci: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - layouts and sign-off with the record
     - ``make signoff SIGNOFF_FLAGS=--record``, the top's ``signoff run
       signoff/elko_orf.toml --record`` again after the stop above
     - both levels SIGNOFF PASS (part-signoff-11, top-signoff-8), ``record`` renewed the
       top's rows of runs/signoff.csv and left the partition's as they were
   * - the project's own checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final bench netlist-sims
       flat-timing flat-mixed check-vt``
     - bench 12 of 12 with both listed latency misses, scan shift 36 of 36, control
       outputs from X 8 of 8, power cycle 11 of 11 (676 clamp gates at 0 while closed,
       resets held 16, 16, 16, 16 edges), flat timing 12 of 12, mixed corners 8 of 8
       with nothing pending, SLVT share 3 of 3
   * - partition sign-off under the release bars
     - ``signoff run signoff/orf_part.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 30 checks, record 19 of 19, goals 4 of 4, faults 2 of 2
   * - top sign-off under the release bars
     - ``signoff run signoff/elko_orf.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS in 38 minutes, 31 checks, levels passed on the partition's recorded
       run, record 20 of 20, goals 5 of 5, faults 12 of 12, mutants 30 of 30 and 19 of 20
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases; the top's abstract open over the
       sensor square, 9 of 9 items of its check; the layout tool's UPF reader took 14
       commands of the partition and 24 of the top, and refused the top's 4 isolation
       strategies that name the clamps, as before
   * - ECO stage
     - ``make orf_part-eco elko_orf-eco``
     - nothing to fix at either level (the top judged at SS, FF, TT and both mixed
       corners); ``scripts/check_flow.py LEVEL eco`` 7 of 7 and 11 of 11
   * - CI, in a clean clone with an empty ``HOME``
     - ``bash .ci/run``
     - 11 of 11 steps in 26 minutes

Before and after, from runs top-signoff-7 and release-1.2 (release 1.2) and
top-signoff-8 and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - mixed corners, hold (ps): top SS with partitions FF, the reverse, the reverse in
       shift
     - -18.0, +8.7, +1.2
     - +14.2, +12.3, +12.3
   * - mixed corners, boundary hold (ps): top SS with partitions FF, the reverse
     - -18.0, +8.7
     - +22.3, +23.0
   * - flat timing at one corner, setup and hold (ps)
     - +23.5, +12.1
     - +21.3, +12.3
   * - top's setup at SS and hold at FF, sign-off (ps)
     - +28.7, +11.6
     - +26.0, +11.8
   * - top's flow, final setup at SS (ps)
     - +20.5
     - +21.8
   * - top's cells at the final database, cell area (um2)
     - 28,956, 3,914
     - 29,816, 3,962
   * - block power at the workload, without allowances (mW)
     - 94.47
     - 94.47
   * - IR drop at the top, VDD, VDD_GPU and VSS (%)
     - 0.76, 0.87, 1.04
     - 0.76, 0.87, 1.03
   * - SLVT share, partition, top, whole
     - 13.0%, 7.9%, 12.3%
     - 13.0%, 7.6%, 12.2%
   * - clamp gates under their RTL names
     - 671 of 676
     - 676 of 676
   * - power-cycle checks, planted faults at the top
     - 10, 10
     - 11, 12

The hold repair at the mixed corners costs the top 2.7 ps of sign-off setup, on the
paths from ``lsu_ready`` into the output stage's registers, in front of which it puts
its hold cells. Still open, as listed in the documents: the two latency misses (review
cases L2 and L6, in ``signoff/pending``), cell counts below the estimates, the layout
tool's UPF reader refusing the clamps' isolation strategies, DRC on the windows that
sign-off draws, typical-only SRAM views, and the SRAMs' allowances for IR fitted to the
workload's access rates.
