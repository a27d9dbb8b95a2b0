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

Run ``flat-route-repair``: the partition at stage ``route`` and the top at ``repair``,
with no parasitics at either level (the flow writes SPEF at its final stage) and the
top's ideal tree as above. Slack in ps, and failing endpoints.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst, TNS, failing
     - hold worst, TNS, failing
     - boundary hold worst, failing
   * - func
     - SS
     - +59.0, 0, 0
     - -28.9, -191, 53
     - -8.6, 1
   * - func
     - FF
     - +260.3, 0, 0
     - -27.0, -9,073, 1,488
     - -11.3, 3
   * - shift
     - SS
     - +305.1, 0, 0
     - -28.9, -191, 53
     - -8.6, 1
   * - shift
     - FF
     - +376.5, 0, 0
     - -27.0, -9,073, 1,488
     - -11.3, 3
   * - lanes_off
     - SS
     - +59.0, 0, 0
     - -28.9, -191, 53
     - -8.6, 1
   * - lanes_off
     - FF
     - +260.3, 0, 0
     - -27.0, -9,073, 1,488
     - -11.3, 3

Setup passes everywhere. The hold misses are the top's own, because the top gets no
hold repair before its tree. The worst paths run from input ports with a minimum delay
of 0, such as ``scan_in[16]`` into the top's chain at SS and ``op_data`` into the uniform
SRAMs at FF. The boundary misses are ``scan_in`` pins that go straight into a
partition's first scan flop.

The mixed cases, on the paths that cross the partitions' pins:

.. list-table::
   :header-rows: 1

   * - mode
     - top, partitions
     - partition registers against top port registers
     - setup worst
     - hold worst, TNS, failing
   * - func
     - FF, SS
     - +45.4 ps
     - +357.4
     - -20.9, -5,014, 781
   * - func
     - SS, FF
     - -45.4 ps
     - +348.6
     - -10.3, -31, 4
   * - shift
     - FF, SS
     - +45.4 ps
     - +9,251.3
     - -20.9, -5,014, 781
   * - shift
     - SS, FF
     - -45.4 ps
     - +9,252.4
     - -10.3, -31, 4

This is finding S1 as predicted. With the partitions slow, their registers are clocked
45 ps after the top's, and 781 paths from the top into the partitions miss hold by up to
21 ps, the worst from the issue packet registers (``u_sequencer.iss_src_value``) into the
instruction queue. With the partitions fast, the partitions' outputs reach the top's
registers too early on four paths. Setup keeps more than 340 ps on boundary paths in both
cases, so delay cells on those paths can buy the hold margin. The 50 ps of skew that the
plan keeps in the boundary budgets therefore has to be kept as hold margin on these
paths as well.

With the partition's final database and SPEF from the back end (a scratch build, not the
flow's ``build/orf_part``), the same func session at SS gave an insertion delay of
189 ps, setup +26.1 ps and boundary hold +17.4 ps, which is close to the partition's own
extracted figures (+28.9 ps setup, 173 to 217 ps of latency).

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
     - route
     - 43,472
     - 11.5%
     - 29.4%, 59.2%
   * - ``elko_orf.slvt.level``
     - repair
     - 20,118
     - 7.5%
     - 33.2%, 59.3%
   * - ``elko_orf.slvt.whole``
     - both
     - 194,006
     - 11.1%
     - 29.8%, 59.2%

Seen to fail
------------

Each check was run once on a bad input in a scratch copy. With the top's functional
period cut from 909 to 700 ps, ``flat-timing`` gave setup -150.1 ps on 7,044 endpoints and
exited 1. With every cell of the partition's netlist renamed to its SLVT twin,
``check-vt`` failed ``orf_part.slvt.level`` (100%) and ``elko_orf.slvt.whole`` (90.4%)
and exited 1. ``flat-mixed`` fails on today's design, as above. A pending row for
``elko_orf.flat.hold.func.SS`` turned that item into ``PEND`` and the run exited 0.

What is left out
----------------

- The top has no tree, no parasitics and no hold repair yet, so its figures rest on the
  ideal tree described above and on wires of no delay. The partition at stage ``route``
  has a tree but no SPEF either.
- The partition in ``build/orf_part`` was rebuilt through ``repair`` after its route, so
  its route database is older than its netlist. The flat run uses it as it stands.
- With a tree in the top, the port delays follow the mean arrival of every register in
  the flat design, the partitions' included, where the sign-off takes the top's own.
- The partition's SPEF leaves its port nets unjoined to the top's wires (486 loads on
  450 nets), so a wire that crosses the boundary counts only the top's part.
- The mixed cases judge only the paths that cross a partition's pins. The top's cells are
  timed at one corner, whatever rail the clamps' gates sit on, and the SRAMs have a
  typical view at every corner. Crosstalk is not counted.
