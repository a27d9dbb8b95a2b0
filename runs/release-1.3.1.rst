release-1.3.1: change G7 as a metal-only ECO
============================================

Release 1.3.1 is release 1.3 with change G7 (the SRAM enables closed under reset) made in
metal on the spare cells of release 1.3's routed partition; the top's own layout is
release 1.3's. It was recorded from a clean clone with an empty build folder, and it is
tagged v1.3.1. The partition's ECO configuration is SIGNOFF PASS with the record and
under ``--release``. The top's ECO configuration is **SIGNOFF OPEN**: every check passes
but ``frozen``, which sign-off refuses to judge on a top whose layout is the base
release's own (a row with a 'tool:' reason in ``signoff/pending``), so under
``--release``, where nothing may be open, it fails on that check alone. The project's
own comparison of the top's GDS with release 1.3's stands in for it and passes.

How it was run
--------------

The clone was made at 1b5885f, and ``make -j4 orf_part-gds elko_orf-gds eco-g7`` built
release 1.3 and applied the edit in 3 min 40 s. The four sign-off runs ran on that build.
The clone was then brought to c1e433f, whose commits change the flat check's judgement,
add the top's frozen stand-in and its make rule, and change documents and
``signoff/pending``; ``make orf_part-gds elko_orf-gds eco-g7`` then found every stage
current (no stamp changed), and the project's own checks ran there.

.. code-block:: text

   SIGNOFF PASS orf_part_g7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS orf_part_g7: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN elko_orf_g7 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL elko_orf_g7 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  frozen       7 of 7 items passed, 78 s        (orf_part_g7, make eco)
   PASS top_frozen: 273 cells compared, 0 differ; left out as the ECO's: orf_part and 0 cells only under them
   PASS  eco_diff: no cell changed, 24 nets routed again
   layers with changed wires: M1 M2 M3 M4 M5 M6
   nets changed beyond the ECO's list: 0

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - the base and the edit
     - ``make -j4 orf_part-gds elko_orf-gds eco-g7``
     - the ECO stage: 0 cells added, removed, moved or resized; 24 nets routed again,
       router and antenna clean, 21,190 nearby nets held as special wires; stage setup
       +42.0 ps at SS before and after the edit, hold +14.3 ps at FF
   * - partition ECO sign-off with the record
     - ``signoff run signoff/orf_part_g7.toml --record``
     - SIGNOFF PASS: setup +47.3 ps, hold +14.2 ps; ``frozen`` 7 of 7 and ``equiv``
       passed; goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` at 0, ``nets_rerouted`` 24; IR 0.33%; workload power
       20.694 mW
   * - partition ECO sign-off under the release bars
     - ``signoff run signoff/orf_part_g7.toml --release --out build/signoff/orf_part_g7.release``
     - SIGNOFF PASS, 30 checks
   * - top ECO sign-off with the record
     - ``signoff run signoff/elko_orf_g7.toml --record``
     - SIGNOFF OPEN, ``frozen`` alone open on the 'tool:' row; setup +24.0 ps, hold
       +11.3 ps, IR 1.24%, workload power 93.486 mW, DRC, LVS, routing and the merged
       GDS passed
   * - top ECO sign-off under the release bars
     - ``signoff run signoff/elko_orf_g7.toml --release --out build/signoff/elko_orf_g7.release``
     - SIGNOFF FAIL on ``frozen`` alone (30 passed)
   * - the top's GDS against release 1.3's
     - ``make eco-g7-top-frozen`` (in ``make eco``)
     - 273 cells compared, none changed, the partition's cell left out
   * - what CI runs of the ECO
     - ``make eco``: the edit, sign-off's ``frozen`` and ``equiv`` of the partition's
       configuration, the equivalence proof, the top's GDS, the spares, the power cycle
     - all passed; equivalence of the G7 netlist with the patched RTL proved
   * - netlist simulations of the ECO'd netlists
     - ``make CHECKS_DIR=build/checks_g7 PART_STAGE=g7 TOP_STAGE=final
       NETLIST_STAGE_orf_part=g7 NETLIST_STAGE_elko_orf=final
       POWER_CYCLE_ARGS=+sram_reset_check netlist-sims``
     - scan shift 36 of 36, control outputs from X 8 of 8, power cycle 12 of 12 with no
       SRAM clock edge under reset
   * - flat and mixed-corner timing of the ECO'd netlists
     - the same with ``flat-timing flat-mixed``
     - hold +12.3 ps (FF), +10.8 ps (shift at FF), mixed +12.3 and +14.3 ps; setup at SS
       +19.0 ps, pending against the +20 ps margin (``flat-timing`` 10 passed and 2
       pending, ``flat-mixed`` 7 passed and 1 pending); every G7 and reset path at
       +25.9 ps or more
   * - spares
     - ``make PART_STAGE=g7 SPARE_OPTIONS=--allow-used orf_part-spares``
     - 10 of 10, 11 spares listed as taken (at c1e433f; the check's later measure of each
       kind over its free spares finds the free INVx4 25.13 um from one row site, pending
       in ``signoff/pending``)
   * - hand-off of release 1.3.1
     - ``make handoff HANDOFF_ECO=g7``, at 13132e3 in the same clone (the partition's
       views were made once more by the changed views script, with the same content, and
       no other stage ran)
     - both levels written in 1 min 26 s: the partition from its G7 stage, the top from
       its final stage against the G7 views, with ``g7.gds``; the sensor-square check 9 of 9
   * - the own checks again, as one target
     - ``make signoff-g7 SIGNOFF=true`` at 1f55ae3 in the same clone (the sign-off runs
       above left out; the partitions' flops now take random values while the rail is
       off, and the spare check measures each kind's free reach)
     - all passed in 2 min 14 s: equivalence proved, the top's GDS unchanged but the
       partition (273 cells), scan shift 36 of 36, control outputs from X 8 of 8, power
       cycle 13 of 13 at seeds 1 and 2, flat 10 passed and 2 pending, mixed 7 passed and
       1 pending, spares 10 passed and 1 pending (``free``, 25.13 um), floorplan and scan
       check on the G7 stage 8 passed and utilization skipped
   * - CI, in another clean clone with an empty ``HOME``
     - ``env -i HOME=/tmp/cihome PATH=$PATH bash .ci/run`` at c1e433f
     - 13 of 13 steps in 18 min 35 s

Frozen figures
--------------

The partition's ``frozen`` check holds ``base_layers``, ``placement``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` against release 1.3's final database: 7 of 7
passed. The edit takes 11 spares in groups g06, g09, g20, g32 and g40 (three OAI21, one
NAND2, five INVx4, one INVx2, one BUFx4), adds, removes, moves and resizes no cell, and
routes 24 nets again: the eight nets that feed the new gates (the old enables' inputs and
the net behind the partition's ``rst_n`` input buffer), the seven new nets between the
spares (``g7_*``), the four gate enables, and the tie nets of the five groups, which lose
the inputs that the edit took (``scripts/eco_diff.py``: no net changed beyond the ECO's
list). Wires changed on M1 to M6; M7 and above are untouched. Bank 0's gate lies farther
from the reset's input net than a BUFx4 in group g06 reaches in time, so it takes an
INVx4 beside the input net and an INVx2 of its own group beside the gate (*Elko-ORF
design review*, finding E6, where a BUFx4 of its own for bank 0 gave +8.2 ps).

Figures of the top against release 1.3: its netlist, placement and routing are the same
file (the top's ``final.def``); the merged GDS differs from release 1.3's only inside the
partition's cell. The top counts each partition for IR at 39.889 mW, release 1.3's
partition figure; the G7 partition's run gives 20.694 mW, 0.005 mW more, which the
top's IR (1.24% of 1.8%) does not notice.

Targets
-------

- SIGNOFF PASS at both levels: the partition yes; the top open on ``frozen`` (tool row).
- Setup at least +20 ps and hold at least +8 ps at every level, mode and corner in
  sign-off: yes (partition +47.3/+14.2 ps, top +24.0/+11.3 ps). In the flat runs, hold
  yes and setup +19.0 ps at SS, 1 ps short, pending after three attempts (run
  flat-attempts).
- Power at the workload 20.694 mW a partition (at most 32) and 93.486 mW for the block
  (at most 150); IR 0.33% and 1.24% (0.6% and 1.8%); utilization and SLVT as release 1.3.

The hand-off is release 1.3.1's partition (``build/orf_part/g7.*`` and its views) under
release 1.3's top, as ``make handoff HANDOFF_ECO=g7`` writes it. The next full layout takes the change into ``rtl/`` from
``eco/g7/rtl.patch``.

Earlier runs of this release
----------------------------

At 650dddb, a clean clone gave the same figures for the partition and the top (run
record history of this file). The first form of the edit tapped the reset tree and
missed setup by 18.1 ps in the flat run (*Elko-ORF design review*, finding E6); the
final form is described in ``eco/g7``. A separate ``CHECKS_DIR`` keeps the flat runs of
the G7 stage apart from those of the final stage, whose logs make would otherwise take
as current.
