release-1.2: clock gating, balanced scan chains and the open sensor square
========================================================================

Release 1.2 is commit 29a0d29. It puts every SRAM behind its own clock gate, lets
synthesis gate the register groups that share a load enable (all of them in the
partition, the queues in the top), shares the top's scan flip-flops out ahead of the
partition chains, and hands off the top's abstract with the sensor square open below
M8. The testbench is the one of release 1.1.

A clone of the repository was made at 7069d21 with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--record`` ran there: both levels built to GDS in 13 minutes,
part-signoff-10 and top-signoff-7, and the project's own checks, in 85 minutes in all.
The partition's ``signoff run --release`` followed at 7069d21. The mixed-corner flat
run then failed (below), four other boundary allowances were tried on scratch copies,
and the clone was brought to 29a0d29, which adds only the pending list's rows for that
miss. The top's clock-tree stage had meanwhile been rebuilt with one of the other
allowances, so ``make elko_orf-gds`` rebuilt it at 29a0d29, and its final DEF came out
byte for byte that of top-signoff-7 and of CI's clone at 7069d21. Every later step ran at
29a0d29. A second clean clone ran the CI command at 7069d21 and a third at 29a0d29.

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
   * - layouts, sign-off with the record, own checks, at 7069d21
     - ``make signoff SIGNOFF_FLAGS=--record``
     - both levels SIGNOFF PASS (part-signoff-10, top-signoff-7), ``record`` renewed
       runs/signoff.csv; own checks as below, but ``make flat-mixed`` failed 2 of 8
       items
   * - partition sign-off under the release bars, at 7069d21
     - ``signoff run signoff/orf_part.toml --release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, faults 2 of 2
   * - top sign-off under the release bars, at 29a0d29
     - ``signoff run signoff/elko_orf.toml --release``
     - SIGNOFF PASS in 37 minutes, 31 checks, levels passed on the partition's run,
       record 20 of 20, goals 5 of 5, faults 10 of 10, mutants 30 of 30 and 19 of 20
   * - the project's own checks, at 29a0d29
     - ``make PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final bench
       netlist-sims flat-timing flat-mixed check-vt``
     - bench 12 of 12 with both listed latency misses, scan shift 36 of 36, control
       outputs from X 8 of 8, power cycle 10 of 10, flat timing 12 of 12, mixed
       corners 6 of 6 with 2 items listed in signoff/pending, SLVT share 3 of 3
   * - hand-off
     - ``make handoff``
     - both levels written from their final databases; the top's abstract open over
       the sensor square, 9 of 9 items of its check; the layout tool's UPF reader took
       14 commands of the partition and 24 of the top, and refused the top's 4
       isolation strategies that name the clamps
   * - ECO stage
     - ``make orf_part-eco elko_orf-eco``
     - nothing to fix at either level; DEF equal to the final stage's;
       ``scripts/check_flow.py LEVEL eco`` 7 of 7 at both levels
   * - CI, in clean clones with an empty ``HOME``
     - ``bash .ci/run``
     - 11 of 11 steps at 7069d21 (36 minutes, beside the layouts' build) and 11 of 11 at
       29a0d29 (40 minutes, beside the top's sign-off)

Before and after, from runs part-signoff-9, top-signoff-6 and power-1 (release 1.1)
and part-signoff-10, top-signoff-7 and power-2 (release 1.2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition power at the workload (mW): SRAMs, clock network, flip-flops, logic
       and layout buffers
     - 45.75: 24.95, 3.42, 10.66, 6.73
     - 20.95: 5.30, 5.32, 4.62, 5.71
   * - top's own power at the workload, without allowances (mW)
     - 22.6
     - 10.7
   * - block power at the workload, without allowances (mW)
     - 205.8
     - 94.5
   * - flip-flops behind clock gates, partition and top
     - none
     - 6,352 of 6,861 and 1,172 of 4,394
   * - cells after synthesis, partition and top
     - 41,556 and 17,463
     - 34,504 and 16,022
   * - partition cell area at the final database (um2)
     - 6,912
     - 6,507
   * - partition utilization after placement and repair, at the final database
     - 65.6%, 67.1%
     - 61.9%, 64.9%
   * - setup at SS and hold at FF (ps), partition and top
     - +65.4, +14.1 and +27.9, +11.9
     - +52.5, +14.1 and +28.7, +11.6
   * - flat timing at one corner, setup and hold (ps)
     - +23.8, +12.1
     - +23.5, +12.1
   * - mixed corners, hold (ps): top FF with partitions SS, the reverse
     - +12.1, +13.4
     - +8.7 (+1.2 in shift), -18.0
   * - clock insertion delay and skew at SS, partition (sign-off, ns)
     - 0.201, 0.017
     - 0.247, 0.037
   * - clock insertion delay and skew at SS, top (sign-off, ns)
     - 0.401, 0.020
     - 0.494, 0.026
   * - registers reached by the tree at SS (flow's final report, ps), partition and top
     - 178 to 225 and 176 to 437
     - 205 to 289 and 203 to 535
   * - longest scan chain
     - 4,307
     - 1,868
   * - IR drop (%): partition VDD, VSS; top VDD, VDD_GPU, VSS
     - 0.37, 0.47; 0.90, 1.10, 1.31
     - 0.35, 0.38; 0.76, 0.87, 1.04
   * - SLVT share, partition, top, whole
     - 14.3%, 11.3%, 14.0%
     - 13.0%, 7.9%, 12.3%

The mixed-corner run failed because each partition's tree now reaches its registers
about 115 ps earlier at FF than at SS, against about 80 ps in release 1.1, and the top
repairs the paths out of the partitions with a minimum delay of only 50 ps for that
skew. With the top at SS and the partitions at FF, 25 paths from the partitions'
load-store queues into the top's output stage missed hold by up to 18.0 ps. On scratch
copies of the release build, allowances of 80 ps both ways, 50 ps in and 80 ps out, and
65 ps in and 90 ps out passed those paths, but shift-mode hold from the top into the
partitions with the top at FF missed by up to 2.1 ps, and the top's setup in the flow's
final report fell to +5.3, +10.4 and +10.5 ps against +20.5 ps here, on the paths from
the ``op_data`` pins into the uniform SRAMs. The release keeps the 50 ps, whose sign-off
setup is +28.7 ps, and lists the mixed-corner hold in ``signoff/pending``: -18.0 ps in
both modes with the top at SS, and +1.2 ps in shift mode the other way, below the +8 ps
floor.

Open at this release, as the README and *Elko-ORF design review* list them: the
mixed-corner hold above, the latency bound's remainder of L2 and case L6 (the project's
own keys in ``signoff/pending``), the cell counts below the estimates, the SRAMs'
allowances for IR that hold only at the workload's access rates (review case G2), the
layout tool's UPF reader that refuses the isolation strategies naming existing clamps,
and the DRC deck's sample windows. The SRAMs are timed from typical views, so the slack
of paths through them and their power are estimates.
