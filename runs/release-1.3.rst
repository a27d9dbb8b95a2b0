release-1.3: spare cells at both levels
=======================================

Release 1.3 is commit 92ead6e. It adds spare cells to the partition and the top, times
``scan_en`` in shift mode, and takes the specification's new SRAM power allowances for IR
(*Elko-ORF plan*, sections Spare cells, Modes and SRAM power). The RTL and the testbench
are those of release 1.2.1.

A clone of the repository was made with an empty build folder, and both levels were built
to GDS with ``make orf_part-gds elko_orf-gds`` (3 minutes). The partition's sign-off with
``--record`` (run part-signoff-12) ran at 63783c8, whose partition inputs equal those of
92ead6e; the clone was then moved to 92ead6e, which changes only the top's IR count of each
partition (to part-signoff-12's workload power plus 8 x 2.4 mW) and the project's flat
timing (below). The top's first sign-off with ``--record`` failed ``faults`` twice: once
because the netlists for the own checks had not been written (``make netlists
flat-netlists`` is a step of ``make signoff`` that was skipped by hand), and once because
flat timing stopped on the spare flip-flops' tied clock pins (STA-2204), fixed in 92ead6e.
The third run is top-signoff-9. Everything below ran at 92ead6e except part-signoff-12.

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
     - ``signoff run signoff/orf_part.toml --record`` (part-signoff-12)
     - SIGNOFF PASS, setup +48.1 ps, hold +14.2 ps, workload power 20.689 mW
   * - top sign-off with the record
     - ``signoff run signoff/elko_orf.toml --record`` (top-signoff-9)
     - SIGNOFF PASS, setup +24.0 ps, hold +11.3 ps, faults 12 of 12, workload power
       93.486 mW
   * - the project's own checks
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final bench netlist-sims
       flat-timing flat-mixed check-vt check-spares``
     - all passed: bench 12 of 12 with both listed latency misses, scan shift 36 of 36,
       control outputs from X 8 of 8, power cycle 11 of 11, flat timing 12 of 12, mixed
       corners 8 of 8, SLVT 3 of 3, spares 10 of 10 at each level
   * - partition sign-off under the release bars
     - ``signoff run signoff/orf_part.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 30 checks, IR 0.33%
   * - top sign-off under the release bars
     - ``signoff run signoff/elko_orf.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 31 checks, IR 1.24%
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases
   * - ECO stage
     - ``make orf_part-eco elko_orf-eco``
     - nothing to fix at either level
   * - CI, in a clean clone with an empty ``HOME``
     - ``bash .ci/run`` at 650dddb
     - see release-1.3.1

Before and after, from release-1.2.1 and this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - partition setup at SS and hold at FF, sign-off (ps)
     - +52.5, +14.1
     - +48.1, +14.2
   * - top setup at SS and hold at FF, sign-off (ps)
     - +26.0, +11.8
     - +24.0, +11.3
   * - flat timing at one corner, setup and hold (ps)
     - +21.3, +12.3
     - +19.0, +10.8 (shift at FF)
   * - mixed corners, worst setup and hold (ps)
     - \-
     - +19.0, +10.8
   * - partition workload power, without allowances (mW)
     - 20.95
     - 20.689
   * - block workload power, without allowances (mW)
     - 94.47
     - 93.486
   * - worst IR drop, partition and top (%)
     - \-, 1.04
     - 0.33, 1.24
   * - SLVT share, partition, top, whole
     - 13.0%, 7.6%, 12.2%
     - 11.7%, 7.1%, 11.0%
   * - spare cells, partition and top
     - none
     - 630 in 45 groups, 448 in 32 groups; farthest row point 16.1 and 24.3 um from a group
   * - partition utilization after placement and repair, with and without spares
     - \-
     - 62.4%, 61.8% (at most 63.5%)

Target missed: flat timing at SS is +19.0 ps against the +20 ps margin, on the top's own
paths from ``op_data`` through five hold buffers into the uniform SRAMs' address pins
(``u_ureg.g_bank[0]``). The top's sign-off times the same paths at +24.0 ps or better;
the flat run counts the port delays from the mean clock arrival of the top's port
registers, which puts them about 5 ps later. No attempt to close it was made in this
release; it stays open with the top's next layout.

Still open, as listed in the documents: the two latency misses (review cases L2 and L6),
cell counts below the estimates, the layout tool's UPF reader refusing the clamps'
isolation strategies, DRC on the windows that sign-off draws, and typical-only SRAM views.
