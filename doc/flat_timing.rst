Flat timing and the SLVT share
==============================

The sign-off command times each level alone, and the top sees the partition only through
its Liberty view. Three make targets cover what that leaves open: timing of the whole
hierarchy, flat, at one corner and at mixed corners, and the share of SLVT cells. Each
prints one line for each item it judges and ends with ``N passed, M failed``. An item
that fails but is listed in ``signoff/pending`` under its key (a key without a colon,
such as ``elko_orf.flat.hold.func.SS``) is printed as ``PEND`` and does not fail the run.

.. code-block:: sh

   make flat-timing    # func, shift and lanes_off at SS and FF
   make flat-mixed     # func and shift with the top and the partitions at different corners
   make check-vt       # SLVT share of each level and of the whole design

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the layout tool, one session for each mode and
corner. It reads the netlist of each level, written from the database of its stage
(``PART_STAGE`` and ``TOP_STAGE``, by default the newest stage that exists), links the
top with the four ``orf_part`` instances flat, and reads the parasitics of each level
where the stage has them. The partition's SPEF is read once for each instance with
``read_spef -path``. The top's SDC for the mode is read as the sign-off reads it, with
its 5% derates and the SRAMs' 10%, and every clock is propagated.

The script reports setup and hold for the whole design (worst slack, TNS and failing
endpoints), and the same figures for the paths that cross a partition's pins. With
today's 194,000 cells a session takes 13 to 16 s on four threads.

Until the top has its own clock tree, its unbuffered clock net would give latencies of
several nanoseconds. The script then takes the top's tree as built to plan, balanced
against the partitions. The partitions' mean insertion delay is measured first (115 ps at
SS and 70 ps at FF without the partition's wires), every register and SRAM of the top
gets that latency, the top's clock gates pass the clock with no delay, and each
partition's own tree is timed from its clock pin with a 20 ps slew. The constraints are
then read again, so that the port delays follow the mean arrival as in the sign-off.
From stage ``cts`` of the top on, the real trees are timed and nothing is assumed.

Mixed corners
-------------

The partitions run from the GPU rail and the top from the logic rail, which are regulated
apart (finding S1 in *Elko-ORF design review*). ``flat-mixed`` times the top at FF with
the partitions at SS, and the reverse. The timer binds libraries to a whole scene and
never to one instance, so the script gives the partition's cells their own names: in a
mixed session the partition netlist and a copy of its corner's libraries take the suffix
``_part``, and the partitions link to that corner while the top's cells link to the
other. Each case is judged on the paths that cross the partitions' pins. Before the top
has a tree, its latency is the partitions' insertion delay at the top's corner, which
the plain session at that corner writes, so ``flat-mixed`` runs that session first.

Port registers
--------------

The sign-off's ``clocks`` check already holds the registers on port paths to 5% of the
period or 30 ps of the mean at each level, so we judge no skew here. Each session only
prints the latency of every partition's clock pin and registers against the mean of the
top's port registers on ``clk``, as lines that begin with ``latency``.

Results
-------

Run ``flat-signoff-2``: both levels routed, from their final databases and SPEF, at
commit 69c7161 (the layouts of runs part-signoff-3 and top-signoff-2). Slack in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst
     - hold worst
     - boundary setup, hold
   * - func
     - SS
     - +14.1
     - +26.6
     - +61.6, +149.3
   * - func
     - FF
     - +184.5
     - +8.9
     - +256.1, +62.8
   * - shift
     - SS
     - +150.5
     - +26.6
     - +8,574.1, +149.3
   * - shift
     - FF
     - +282.2
     - +8.9
     - +9,017.1, +62.8
   * - lanes_off
     - SS
     - +14.1
     - +26.6
     - +61.6, +149.3
   * - lanes_off
     - FF
     - +184.5
     - +8.9
     - +256.1, +62.8

Nothing fails. At one corner the partitions' registers are clocked within 8 ps of the
top's port registers (413 ps at SS, 256 ps at FF), which is the balance that the top's
tree was built for.

The mixed cases, on the paths that cross the partitions' pins:

.. list-table::
   :header-rows: 1

   * - mode
     - top, partitions
     - partition registers against top port registers
     - setup worst
     - hold worst
   * - func
     - FF, SS
     - +77.3 ps
     - +212.1
     - +23.8
   * - func
     - SS, FF
     - -71.7 ps
     - +101.8
     - +36.0
   * - shift
     - FF, SS
     - +77.3 ps
     - +8,775.1
     - +23.8
   * - shift
     - SS, FF
     - -71.7 ps
     - +8,827.0
     - +36.0

This is finding S1. With the rails at opposite corners the partitions' registers are
clocked 72 to 77 ps away from the top's, more than the 50 ps of skew that the plan
keeps. The boundary still passes both ways, because the top's repair keeps 50 ps of
extra hold on the paths into a partition (uncertainty at its clock pin) and out of it (a
minimum delay from its clock pin), and the partitions' own output and input budgets
keep the rest. Before the minimum delay on the paths out of the partitions, the top at
SS with the partitions at FF missed hold by 7.8 ps on 34 paths from the partitions'
load-store queue into the top's output stage.

The whole design has hold misses in the mixed sessions (-45.1 ps on 526 endpoints with
the top at FF, -13.7 ps on 21 with the top at SS). They are the top's own port paths,
such as ``u_lsu.head`` to ``lsu_data`` and ``op_data`` into the skid buffer, whose port
budgets follow the mean arrival of every register in the session, the partitions'
included, and so move with the partitions' corner. The sign-off budgets the ports from
the top's own registers, and these items are printed as information only.

SLVT share
----------

``scripts/check_vt.py`` counts the cells of each level's netlist by their flavour
(``_SL``, ``_L`` and ``_R`` at the end of the name), leaving out taps, filler, decaps and
macros, and fails where SLVT is above 25% of the cells. The whole design counts the top's
own cells and four times the partition's.

.. list-table::
   :header-rows: 1

   * - item
     - stage
     - cells
     - SLVT
     - LVT, RVT
   * - ``orf_part.slvt.level``
     - final
     - 43,938
     - 10.0%
     - 28.9%, 61.1%
   * - ``elko_orf.slvt.level``
     - final
     - 25,314
     - 2.2%
     - 23.3%, 74.5%
   * - ``elko_orf.slvt.whole``
     - both
     - 201,066
     - 9.0%
     - 28.2%, 62.8%

Seen to fail
------------

Each check was run once on a bad input in a scratch copy. With the top's functional
period cut from 909 to 700 ps, ``flat-timing`` gave setup -150.1 ps on 7,044 endpoints and
exited 1. With every cell of the partition's netlist renamed to its SLVT twin,
``check-vt`` failed ``orf_part.slvt.level`` (100%) and ``elko_orf.slvt.whole`` (90.4%)
and exited 1. ``flat-mixed`` failed on the design before the top's minimum delay on the
paths out of the partitions, as above. A pending row for ``elko_orf.flat.hold.func.SS``
turned that item into ``PEND`` and the run exited 0.

What is left out
----------------

- The port delays follow the mean arrival of every register in the flat design, the
  partitions' included, where the sign-off takes the top's own.
- The partition's SPEF leaves its port nets unjoined to the top's wires (486 loads on
  450 nets), so a wire that crosses the boundary counts only the top's part.
- The mixed cases judge only the paths that cross a partition's pins. The top's cells are
  timed at one corner, whatever rail the clamps' gates sit on, and the SRAMs have a
  typical view at every corner. Crosstalk is not counted.
