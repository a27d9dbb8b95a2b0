Flat timing and the SLVT share
==============================

The sign-off command times each level alone, and the top sees the partition only through
its Liberty view. Three make targets cover what that leaves open: timing of the whole
hierarchy, flat, at one corner and at mixed corners, and the share of SLVT cells. Each
prints one line for each item it judges and ends with ``N passed, M failed``. An item
that fails but is listed in ``signoff/pending`` under its key (a key without a colon,
such as ``elko_orf.flat.hold.func.SS``) is printed as ``PEND`` and does not fail the run.
Where the row's reason starts with a figure in ps (``+19.0 ps ...``), the item stays
pending only at that figure or better (0.05 ps of rounding allowed), so a path that gets
worse than the listed miss fails again.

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

The script judges setup and hold on every path of the whole design (worst slack, TNS
and failing endpoints) against the top's own sign-off goals, the specification's margins
of +20 ps setup and +8 ps hold (the goals ``setup_slack_ns`` and ``hold_slack_ns`` in
``signoff/elko_orf.common.toml``, read by the script; a session without them stops with
an error). Until release 1.3 it judged against zero, so that a worst setup of +19.0 ps
passed although it misses the margin. It prints the same figures for the paths that cross a
partition's pins as information. With today's 194,000 cells a session takes 10 to 15 s
on four threads.

Port delays
-----------

The top's port delays count from the mean clock arrival at its registers, which the SDC
asks of ``at_mean_arrival clk``, the sign-off command's SDC procedure. That procedure
takes the register nearest the mean of every register in the session. When the sign-off
times the top alone these are the top's own registers, but in a flat session most of
them belong to the partitions (26,356 of the 30,667 on ``clk``), and in a mixed session
those sit at the other corner. The script therefore reads the constraints twice. After
the first reading it measures the top's port registers (every top register on a path
from an input or to an output) at the top's corner, and for the second one it puts the
register nearest their mean in place of ``at_mean_arrival``, one for each clock. Each
session prints what it used, for example:

.. code-block:: text

   reference FF-SS: clk port delays count from u_lsu.head[46]$_SDFFE_PP0P_/CLK at 249.9 ps, the mean of the top's 2955 port registers is 249.9 ps
   reference FF-SS: cfg_clk port delays count from u_cfg_port.command_data[17]$_DFFE_PP_/CLK at 36.2 ps, the mean of the top's 83 port registers is 36.2 ps

A session stops with an error, and so fails, if the SDC asks for no reference at all or
for a clock that reaches none of the top's port registers. The sign-off averages all
4,311 of the top's registers on ``clk``, not only the 2,955 on port paths, but the two
means lie within 0.6 ps of each other at both corners.

With the session's own mean, the procedure picked a partition register. In ``func`` at SS
it was 2.6 ps early (410.3 ps against 412.9 ps), which is small, but with the top at FF
and the partitions at SS it was 63.6 ps late (313.5 ps against 249.9 ps), which made the
top's own output paths miss hold. The top's reference is now used in every session.

Until the top has its own clock tree, its unbuffered clock net would give latencies of
several nanoseconds. The script then takes the top's tree as built to plan, balanced
against the partitions. The partitions' mean insertion delay is measured first (115 ps at
SS and 70 ps at FF without the partition's wires), every register and SRAM of the top
gets that latency, the top's clock gates pass the clock with no delay, and each
partition's own tree is timed from its clock pin with a 20 ps slew. The port delays
then count from the top's port registers at that latency. From stage ``cts`` of the top
on, the real trees are timed and nothing is assumed.

Mixed corners
-------------

The partitions run from the GPU rail and the top from the logic rail, which are regulated
apart (finding S1 in *Elko-ORF design review*). ``flat-mixed`` times the top at FF with
the partitions at SS, and the reverse. The timer binds libraries to a whole scene and
never to one instance, so the script gives the partition's cells their own names: in a
mixed session the partition netlist and a copy of its corner's libraries take the suffix
``_part``, and the partitions link to that corner while the top's cells link to the
other. Each case is judged on every path, as at one corner, with the port delays
counted from the top's port registers at the top's corner. Before the top has a tree,
its latency is the partitions' insertion delay at the top's corner, which the plain
session at that corner writes, so ``flat-mixed`` runs that session first.

Port registers
--------------

The sign-off's ``clocks`` check already holds the registers on port paths to 5% of the
period or 30 ps of the mean at each level, so we judge no skew here. Each session only
prints the latency of every partition's clock pin and registers against the mean of the
top's port registers on ``clk``, as lines that begin with ``latency``.

Results
-------

Run ``flat-signoff-3``: both levels routed, from the same final databases and SPEF as
run ``flat-signoff-2`` (the layouts of runs part-signoff-3 and top-signoff-2), with the
port delays counted from the top's port registers. Slack in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup worst
     - hold worst
     - boundary setup, hold
   * - func
     - SS
     - +15.5
     - +26.6
     - +63.0, +151.3
   * - func
     - FF
     - +189.2
     - +8.9
     - +260.8, +62.8
   * - shift
     - SS
     - +150.5
     - +26.6
     - +8,580.4, +151.3
   * - shift
     - FF
     - +282.2
     - +8.9
     - +9,016.6, +62.8
   * - lanes_off
     - SS
     - +15.5
     - +26.6
     - +63.0, +151.3
   * - lanes_off
     - FF
     - +189.2
     - +8.9
     - +260.8, +62.8

Nothing fails. At one corner the partitions' registers are clocked within 8 ps of the
top's port registers (413 ps at SS, 250 ps at FF), which is the balance that the top's
tree was built for. Against ``flat-signoff-2``, setup moved by +1.4 ps at SS and
+4.7 ps at FF on the worst paths (``op_data`` into the uniform register file), and hold
is unchanged.

The mixed cases:

.. list-table::
   :header-rows: 1

   * - mode
     - top, partitions
     - partition registers against top port registers
     - setup worst
     - hold worst
     - boundary setup, hold
   * - func
     - FF, SS
     - +77.3 ps
     - +27.2
     - +9.9
     - +237.1, +14.4
   * - func
     - SS, FF
     - -71.7 ps
     - +15.5
     - +8.9
     - +34.6, +36.0
   * - shift
     - FF, SS
     - +77.3 ps
     - +282.2
     - +9.9
     - +8,719.0, +14.3
   * - shift
     - SS, FF
     - -71.7 ps
     - +150.5
     - +8.9
     - +8,867.4, +36.0

Nothing fails here either. The worst setup and hold paths of the whole design lie
within one level, at that level's corner (the partitions' FMA lanes, the top's
load-return and load-store registers, and the top's operand inputs into the uniform
register file), so they match the single-corner figures.

This is finding S1. With the rails at opposite corners the partitions' registers are
clocked 72 to 77 ps away from the top's, more than the 50 ps of skew that the plan
keeps. The boundary still passes both ways, because the top's repair keeps 50 ps of
extra hold on the paths into a partition (uncertainty at its clock pin) and out of it (a
minimum delay from its clock pin), and the partitions' own output and input budgets
keep the rest. The tightest boundary paths are now the scan inputs into the partitions'
first scan flops (``scan_in[1]`` to ``u_part0/disp_valid``, hold +14.4 ps with the top
at FF, and ``scan_in[3]`` into ``u_part0``'s issue queue, setup +34.6 ps with the top
at SS), because their budgets count from the top's registers while the flops are
clocked at the partitions' corner. Before the minimum delay on the paths out of the
partitions, the top at SS with the partitions at FF missed hold by 7.8 ps on 34 paths
from the partitions' load-store queue into the top's output stage.

With the session's own mean as the reference (run ``flat-signoff-2``), the whole
design missed hold in the mixed sessions, and only the boundary was judged:

.. list-table::
   :header-rows: 1

   * - top, partitions
     - hold worst, flat-signoff-2
     - hold worst, flat-signoff-3
     - path
   * - FF, SS
     - -45.1 ps, 526 endpoints
     - +9.9 ps
     - ``u_lsu.head[291]`` to ``lsu_data[291]``, now +33.8 ps
   * - SS, FF
     - -13.7 ps, 21 endpoints
     - +8.9 ps
     - ``lr_data`` into ``u_lr.in_data[332]``, now +50.1 ps

Release 1.2.1
^^^^^^^^^^^^^

The clock gates of release 1.2 deepened the partitions' trees, which now reach their
registers about 115 ps sooner at FF than at SS. With the top at SS and the partitions at
FF the partitions' registers were clocked 116 to 126 ps ahead of the top's port
registers, and 25 paths from their load-store queues into the top's output stage missed
hold by up to 18.0 ps. In shift mode the top's chains into the partitions' scan inputs
had +1.2 ps the other way (run release-1.2). Since release 1.2.1 the top's final stage
times these corners itself and repairs hold there, ``scan_en`` free so that the chains
are timed too (*Layout flow*, section Top back end). Run release-1.2.1, on the final
databases of that release (the partition's is that of release 1.2 byte for byte), slack
in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - top, partitions
     - setup worst
     - hold worst
     - boundary setup, hold
   * - func
     - SS
     - +21.3
     - +28.9
     - +111.8, +174.9
   * - func
     - FF
     - +192.9
     - +12.3
     - +445.6, +79.3
   * - func
     - FF, SS
     - +42.0
     - +12.3
     - +255.0, +23.0
   * - func
     - SS, FF
     - +21.3
     - +14.2
     - +161.6, +22.3
   * - shift
     - FF, SS
     - +314.1
     - +12.3
     - +8,794.4, +23.0
   * - shift
     - SS, FF
     - +177.8
     - +14.2
     - +8,938.4, +22.3

Shift and lanes-off at one corner give the same worst hold as func, and every item
passes (12 of 12 and 8 of 8). The tightest boundary paths run from a partition's
load-store queue into ``u_lsu.head`` with the top at SS (+22.3 ps), and from the
sequencer's issue values into a partition's instruction queue with the top at FF
(+23.0 ps), both about the flow's 12 ps aim plus its 10 ps allowance.

SLVT share
----------

``scripts/check_vt.py`` counts the cells of each level's netlist by their flavour
(``_SL``, ``_L`` and ``_R`` at the end of the name), leaving out taps, filler, decaps and
macros, and fails where SLVT is above 25% of the cells. The whole design counts the top's
own cells and four times the partition's. The figures below are those of release 1.1
(``make check-vt``) on the final databases of the current layouts, those of runs
part-signoff-8 and top-signoff-5.

.. list-table::
   :header-rows: 1

   * - item
     - stage
     - cells
     - SLVT
     - LVT, RVT
   * - ``orf_part.slvt.level``
     - final
     - 48,344
     - 14.3%
     - 33.2%, 52.5%
   * - ``elko_orf.slvt.level``
     - final
     - 26,579
     - 11.3%
     - 20.8%, 67.9%
   * - ``elko_orf.slvt.whole``
     - both
     - 219,955
     - 14.0%
     - 31.7%, 54.3%

Seen to fail
------------

Each check was run once on a bad input in a scratch copy. With the top's functional
period cut from 909 to 700 ps, ``flat-timing`` gave setup -150.1 ps on 7,044 endpoints and
exited 1. With every cell of the partition's netlist renamed to its SLVT twin,
``check-vt`` failed ``orf_part.slvt.level`` (100%) and ``elko_orf.slvt.whole`` (90.4%)
and exited 1. With the port delays left to the SDC's own ``at_mean_arrival``, as before
run ``flat-signoff-3``, ``flat-mixed`` failed ``elko_orf.flat.hold.func.FF-SS`` (-45.1 ps
on 526 endpoints) and ``elko_orf.flat.hold.func.SS-FF`` (-13.7 ps on 21), printed
``2 passed, 2 failed`` for func and exited 1. It had also failed on the design before
the top's minimum delay on the paths out of the partitions, as above. A pending row for
``elko_orf.flat.hold.func.SS`` turned that item into ``PEND`` and the run exited 0.
Judged against the margins, the release 1.3 layouts (final stages, built from a clean
clone at 1b5885f) failed ``elko_orf.flat.setup.func.SS`` and
``elko_orf.flat.setup.lanes_off.SS`` at +19.0 ps, printed ``10 passed, 2 failed`` and
exited 1, and ``flat-mixed`` failed ``elko_orf.flat.setup.func.SS-FF`` at +19.0 ps; with
the three rows in ``signoff/pending`` they print ``PEND``. The planted fault
``part_slow_output`` (the partition's ``lsu_valid`` driven through two hold cells) still
fails ``elko_orf.flat.setup.func.SS`` with -296.0 ps, below the listed +19.0 ps.

What is left out
----------------

- The port delays count from the mean of the top's port registers, where the sign-off
  takes all of the top's registers (0.6 ps apart at most).
- The partition's SPEF leaves its port nets unjoined to the top's wires (486 loads on
  450 nets), so a wire that crosses the boundary counts only the top's part.
- The top's cells are timed at one corner in a mixed case, whatever rail the clamps'
  gates sit on, and the SRAMs have a typical view at every corner. Crosstalk is not
  counted.
