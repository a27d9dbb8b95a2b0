release-1.4: both levels laid out again from the mended RTL
===========================================================

Release 1.4 lays out both levels again from the RTL that mends five faults of release
1.3.1 at the ports (run port-faults) and carries change G7. Against release 1.3 the top
holds the scoreboard's record of loads outside the partitions (1,024 flip-flops) and a
third entry in the load-store output stage, and its spare groups grow from 32 to 44 with
its final cell count (*Elko-ORF plan*, section Spare cells). Three flow changes came out
of the first layouts: the entries behind the output stage's head load whenever they are
free, every timing repair holds the clamp gates, and the final stage pads the hold of
``scan_en``'s own paths.

A clone of the repository was made at f375693 with an empty build folder, and both levels
were built to GDS with ``make -j4 orf_part-gds elko_orf-gds`` (4 minutes). Its final DEFs
equal byte for byte those built in the working tree at cb335ce, the commit that last
changed a stage input. An earlier pass of the same steps at 0500fd7 stopped on the
partition's bench: the L6 case searched for its miss without the latency bound checker,
which sign-off's bench leaves out (fixed in f375693). Tag v1.4 adds to f375693 only these records, documents,
the README and the proof job of the scoreboard's survivor (below), and changes no stage
input, bench or sign-off configuration.

.. code-block:: text

   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS elko_orf: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS orf_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS elko_orf: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - partition sign-off with the record
     - ``signoff run signoff/orf_part.toml --record``
     - SIGNOFF PASS, setup +57.6 ps, hold +13.3 ps, workload power 20.399 mW, IR 0.39%
   * - top sign-off with the record
     - ``signoff run signoff/elko_orf.toml --record``
     - SIGNOFF PASS, setup +27.0 ps, hold +12.1 ps, faults 12 of 12, workload power
       97.991 mW, IR 1.14%
   * - partition sign-off under the release bars
     - ``signoff run signoff/orf_part.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 30 checks
   * - top sign-off under the release bars
     - ``signoff run signoff/elko_orf.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 31 checks, the record's 20 figures within 2%
   * - the project's own checks
     - ``make -k PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final bench netlist-sims
       flat-timing flat-mixed check-vt check-spares check-floorplan``
     - all passed: bench 12 of 12 with both listed latency misses, scan shift 36 of 36,
       control outputs from X 8 of 8, power cycle 13 of 13 at seeds 1 and 2, flat timing
       12 of 12, mixed corners 8 of 8, SLVT 3 of 3, spares 11 of 11 at each level,
       floorplan 9 of 9 and 11 of 11
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases
   * - ECO stage
     - ``make eco``
     - nothing to fix at either level
   * - CI, in a clean clone with an empty ``HOME``
     - ``bash .ci/run`` at f375693, and again at 7fe1bfe with the new proof job
     - 13 of 13 steps passed, in 25 and 22 minutes

Before and after, from release-1.3 and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - partition setup at SS and hold at FF, sign-off (ps)
     - +48.1, +14.2
     - +57.6, +13.3
   * - top setup at SS and hold at FF, sign-off (ps)
     - +24.0, +11.3
     - +27.0, +12.1
   * - flat timing at one corner, setup and hold (ps)
     - +19.0, +10.8 (shift at FF)
     - +21.8, +12.2
   * - mixed corners, worst setup and hold (ps)
     - +19.0, +10.8
     - +21.8, +12.2
   * - partition workload power, without allowances (mW)
     - 20.689
     - 20.399
   * - block workload power, without allowances (mW)
     - 93.486
     - 97.991
   * - worst IR drop, partition and top (%)
     - 0.33, 1.24
     - 0.39, 1.14
   * - top cells after synthesis and at the final database
     - 16,022, 29,816 (release 1.2.1)
     - 22,315, 38,061
   * - SLVT share, partition, top, whole
     - 11.7%, 7.1%, 11.0%
     - 15.9%, 9.5%, 14.8%
   * - spare cells, partition and top
     - 630 in 45 groups, 448 in 32 groups
     - 630 in 45 groups, 616 in 44 groups
   * - partition utilization after placement and repair, with and without spares
     - 62.4%, 61.8%
     - 62.4%, 61.9%

Flat timing now meets its +20 ps setup margin on the top's ``op_data`` paths into the
uniform SRAMs, which release 1.3 missed by 1 ps, so its three rows leave
``signoff/pending``. No change was aimed at those paths; the new layout of the strip
moved them.

Sign-off's mutants at the top leave two survivors of 50: the control draw's
``fill_start`` of the collector, proved unable to change a port since release 1.1, and in
the main draw the scoreboard's ``flush`` compared with RESTORE instead of OFF. Since the
scoreboard's rail-loss input rewrites its state at every edge of OFF, that flush only
clears the head's row at an edge with no head operation. A SymbiYosys job in ``make
formal`` proves that it changes no output of the sequencer (*Elko-ORF verification*,
section Proofs for the survivors).

Still open, as listed in the documents: the two latency misses (review cases L2 and L6),
cell counts below the estimates, the layout tool's UPF reader refusing the clamps'
isolation strategies, DRC on the windows that sign-off draws, and typical-only SRAM views.
