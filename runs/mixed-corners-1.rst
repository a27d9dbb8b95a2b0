mixed-corners-1: the top's repair at mixed corners
===================================================

Release 1.2 left the mixed-corner flat run short of its +8 ps hold floor (run
release-1.2): with the top at SS and the partitions at FF, 25 paths from the
partitions' load-store queues into the top's output stage (``u_lsu.head``) missed hold
by up to 18.0 ps, and in shift mode the top's chains into the partitions' scan inputs
had +1.2 ps with the top at FF and the partitions at SS. The partitions' clock gates
deepened their trees, which now reach the registers about 115 ps sooner at FF than at
SS, and the top's flow only allowed 50 ps for that, at the uniform corners.

This run gives the top's flow the mixed corners themselves. ``read_corner_views`` in
``flow/lib/backend.tcl`` reads a corner named ``SS_FF`` with the top's cells at SS and
the partitions' timing views at FF, and ``FF_SS`` the other way round, as ``make
flat-mixed`` times them. Three places for these corners were tried on scratch clones
of 03ae097, each with the boundary allowance down from 50 to 10 ps where the mixed
corners are timed, since they carry the rails' skew themselves. Attempts 1 and 2
started from a copy of an earlier build folder and attempt 3 from the build of release
1.2 (clone rel12b); every stage whose inputs changed was rebuilt, and the partition came
out as in release 1.2. Figures are the flow's own reports (``stage ... SS:`` lines),
then ``make flat-timing flat-mixed`` on the final databases and, for attempt 3,
``signoff run signoff/elko_orf.toml --only slack,electrical,clocks`` with an ``--out``
of its own.

.. list-table::
   :header-rows: 1

   * - attempt
     - corners from
     - result
   * - release 1.2
     - none (50 ps allowance at SS and FF)
     - flow's final setup at SS +20.5 ps; flat setup +23.5 ps; mixed hold -18.0 ps
       (top SS, partitions FF) and +1.2 ps in shift the other way
   * - 1
     - the clock tree on, and hold repair with ``scan_mode`` and ``scan_en`` at 1 after
       the tree and after global routing
     - the tree builder, which weighs the data paths of every defined corner, balanced
       the top's port registers to 344.9 ps at SS, 84 ps ahead of the partitions'
       registers (492.2 ps and 29 ps behind them in release 1.2), with 9 levels
       against 13; the tree stage's repair grew the top from 25,123 to 29,745
       instances. Flat and mixed runs all passed (mixed hold +14.2 and +12.4 ps), but
       flat setup at SS was +1.4 ps and the flow's final +4.5 ps, below the +20 ps floor
   * - 2
     - global routing on, the tree as released
     - hold at SS_FF was -61.1 ps at global routing. On placement's estimated wires
       after the tree, 708 endpoints missed it, down to -38.0 ps: the output stage's
       ``u_lsu.head`` (365) and ``u_lsu.spare`` (326) registers and 17 sequencer tags.
       The estimates put the output stage's clock near 575 ps at SS, where extraction
       puts it near 527 ps (release 1.2's flat run), so the repair padded registers
       that meet hold once routed: 906 more instances than release 1.2 after the global
       routing's repair, and the flow's final setup at SS -0.3 ps
   * - 3
     - the final stage, on extracted wires, before the filler; tree and routing as
       released
     - the repair at the five corners (SS, FF, TT, SS_FF, FF_SS) added 833 instances
       and left setup at SS +19.2 ps and hold +12.2 ps at SS_FF. Three ways were tried
       for the chains into the partitions, which the functional constraints leave
       untimed (``scan_en`` at 0 holds their AND gates shut):

       a. shift's own constraints read over the functional ones for a second repair:
          setup at SS -212.6 ps, since at shift's 10 ns the repair put hold cells on
          functional paths;
       b. ``scan_mode`` and ``scan_en`` at 1 on the functional clocks: setup at SS
          +3.4 ps, since with the scan enable at 1 the flip-flops' data pins lose their
          checks and again took hold cells;
       c. ``scan_en`` free, with its own paths false, in the one repair: both pins of
          each flip-flop keep their checks. 860 instances added (32,404 at the final
          database), the flow's final setup at SS +21.8 ps and hold at least +12.2 ps
          at all five corners.

Attempt 3c on the final databases:

.. code-block:: text

   PASS elko_orf.flat.setup.func.SS worst 21.3 ps, TNS 0.0 ps, 0 failing endpoints
   PASS elko_orf.flat.hold.func.FF worst 12.3 ps, TNS 0.0 ps, 0 failing endpoints
   12 passed, 0 failed
   PASS elko_orf.flat.hold.func.FF-SS worst 12.3 ps, TNS 0.0 ps, 0 failing endpoints
   info elko_orf.flat.hold.func.FF-SS boundary paths worst 23.0 ps, TNS 0.0 ps, 0 failing endpoints
   PASS elko_orf.flat.hold.func.SS-FF worst 14.2 ps, TNS 0.0 ps, 0 failing endpoints
   info elko_orf.flat.hold.func.SS-FF boundary paths worst 22.3 ps, TNS 0.0 ps, 0 failing endpoints
   PASS elko_orf.flat.hold.shift.FF-SS worst 12.3 ps, TNS 0.0 ps, 0 failing endpoints
   info elko_orf.flat.hold.shift.FF-SS boundary paths worst 23.0 ps, TNS 0.0 ps, 0 failing endpoints
   8 passed, 0 failed
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        63 of 63 items passed, 210 s

Sign-off's slack on that top: setup +26.0 ps at SS (+28.7 ps in release 1.2) and hold
+11.8 ps at FF (+11.6 ps), in every mode. Attempt 3c is what the flow now does
(``final_hold_rounds``, ``final_free_ports`` and ``final_boundary_hold_skew`` in
``flow/elko_orf/eco.tcl``); the release that carries it is recorded on its own.

Clamp names
-----------

The power-cycle netlist check, extended to read every clamp gate, found that five of
the top's 676 clamps no longer carry their RTL names in the routed netlist: timing
repair rebuilt them as AND2 cells of its own name (``remap2703``, ``remap4241`` and
``remap4095`` to ``remap4097``), three in the repair stage and two after the tree, on
the ``lsu_valid`` and ``scan_out`` bits. The UPF names every clamp. On the layout of
attempt 3c, holding the clamps fixed from the repair stage on kept their names but left
the flow's final setup at SS at +5.5 ps against +21.8 ps, since repair could then not
size them either; the scan output gates, which take port buffers, had to stay free. The
final stage instead gives each clamp whose name is gone its name back, found as the one
AND2 behind the net at its data input (``renamed_gates`` in ``flow/elko_orf/eco.tcl``).
On the layout of attempt 3c it named the five again, and the DEF is that of attempt 3c
apart from those five names. Pointed at the clamps' output nets instead, on a copy of
the routed database, the pass stopped at the first one, as it must:
``final: 0 AND2 cells behind g_part[0].u_clamp.data_out[0], where missing_gate_0_0 was``.

A side finding: the closing notes of the sign-off command say that an integrated clock
gate whose enable or test pin is held at 1 passes no rising edge in OpenSTA, leaving
its registers untimed. The layout tool installed here passes the edge: on the
partition's final netlist in shift mode (``scan_en`` at 1 on every gate's test pin),
all 6,869 register clock pins had a clock and a rising arrival, and a gated queue
register's scan pin was timed for hold (+16.2 ps at FF). The project's flat shift runs
therefore time the gated registers too.
