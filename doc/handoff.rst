Hand-off views
==============

The block goes to chip integration as the routed database of each level and a set of
views written from it. ``make handoff`` writes them for both levels, and
``make orf_part-handoff`` or ``make elko_orf-handoff`` for one. Each level's views land in
``build/handoff/<level>/`` (``HANDOFF_DIR`` moves the whole tree), together with
``contents.sha256``, which lists every file with its checksum. The logs of the sessions
that wrote them are kept in ``build/handoff/logs/<level>/``. Both levels take about
four minutes on four threads.

The target never starts the layout flow. It reads the databases that the flow has left,
and it hands off a level only if that level's database is the one that the checkout
builds.

Which database
--------------

Each level hands off the database of one stage, ``final`` unless make is given
``HANDOFF_STAGE=route`` for both levels or ``HANDOFF_STAGE_orf_part=route`` for one.
Any stage from ``floorplan`` to ``final`` can be named, and ``eco`` where a level has
been through the ECO stage.

A metal-only change of the partition (``eco/NAME``, *Layout flow*, section Metal-only
ECOs) is handed off with ``HANDOFF_ECO=NAME``. It needs the change's make rules, so for
release 1.3.1 it works at tag v1.3.1 (``HANDOFF_ECO=g7``). The partition's database,
views, SPEF, constraints and GDS come from its stage ``NAME``, and the top hands off its
own final database with the timing views and written constraints timed against the
partition's ``NAME_views`` and with ``NAME.gds``, the GDS that merges the changed
partition. The stamp check runs through the partition's final stage and the stamp of
stage ``NAME``. The files that the change's make rules write without a stamp of their own
(the partition's GDS and views, the top's merged GDS) must each be newer than what they
are made from, or the hand-off stops with ``run make eco-NAME``. The timing scripts take
the views of the levels below from ``HARDENED_VIEWS`` where it is given, which is how the
top reads the changed partition. With ``HANDOFF_ECO=g7`` on release 1.3.1's build both
levels were handed off in 1 min 35 s, and the top's sensor-square check passed against
the G7 partition's DEF.

Before anything is written, the flow's own stamp rules are run once more in a second
make, with ``update_stamp`` changed so that it writes each stamp into a scratch folder of
the hand-off instead of the build folder. Every stage from synthesis up to the one handed
off is recomputed that way and compared with the stamp that the flow left. For the top
the check also covers the partition, from synthesis through ``final``, its views and its
GDS, because the top was synthesized against those views and its GDS takes in the
partition's. The check stops at the first stage that differs and names it, for example
after an edit of the partition's routing settings:

.. code-block:: text

   handoff: orf_part route was built from other inputs than this checkout's.
   Stamp lines that differ (< as built, > now):
   < set route_rounds 3
   > set route_rounds 4
   handoff: orf_part is not handed off, since its final database is missing or not built from this checkout

A stage's database must also be newer than the last change of its stamp. One that is
older did not finish after its inputs last changed, and is refused with "has not been run
since its inputs changed". A refused level keeps the hand-off that it had, and the stamps
that the check computed stay in ``stamps/<level>/`` of the hand-off folder. A level that
passes keeps them in ``logs/<level>/stamps/``.

The GDS is the one that ``gds.stamp`` ties to the final database (``eco_gds.stamp`` to the
ECO database), so it is only handed off with ``final`` or ``eco``. Under a top's ECO the
partition is checked through the stage whose GDS the top's takes in (``ECO_BELOW_FROM``,
``final`` by default).

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - view
     - where it comes from
   * - ``<level>.odb``
     - the layout database of the stage handed off
     - ``build/<level>/<stage>.odb``, in the layout tool's own format
   * - ``<level>.def``
     - the same database as DEF, for other tools
     - ``build/<level>/<stage>.def``, written with the database
   * - ``<level>.gds``
     - the layout, standard cells merged in, and the partitions too in the top's
     - ``build/<level>/final.gds``, or ``eco.gds``
   * - ``<level>.lef``
     - abstract: outline, pins and obstructions, in the top's with the sensor square open
       below M8
     - ``write_abstract_lef`` on the database, then ``flow/scripts/handoff_lef.tcl`` for
       the top
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing models at the slow, typical and fast corners
     - ``write_timing_model``, one layout session a corner
   * - ``<level>.v``
     - Verilog netlist, without taps, filler and decaps
     - the database, by the flow's netlist script
   * - ``<level>.spef``
     - extracted parasitics
     - ``extract_parasitics`` on a routed database
   * - ``constraints/<level>/<mode>.sdc`` and the files that they source
     - the constraints of every mode, as the project keeps them
     - copied from ``constraints/``
   * - ``constraints/<level>/<mode>_<corner>.sdc``
     - the same constraints as the timer holds them on the routed level, every port
       budget a number
     - ``write_sdc``, one layout session a mode and corner
   * - ``upf/``
     - power intent of the level, and of the partition in the top's folder
     - copied from ``upf/``

The partition's models and abstract are written by the script that gives the top its
views, from the same database, so they are the files that the top was built against.
In the hand-off of the signed-off layouts they compare equal to ``build/orf_part/views/``.

Abstract
--------

The abstract holds the outline as ``SIZE`` (the die, from the origin), every port as a
pin with its shapes, and on each layer from the implants to M9 the block's own shapes,
merged into rectangles, as obstructions. The keep-out obstructions of the floorplan and
the obstructions of the partitions' abstracts are merged in with them.

In the top's abstract the sensor square (*Elko-ORF integration notes*, section Keep-out
and reserved squares) is then opened. ``flow/scripts/handoff_lef.tcl`` reads the
technology LEF for the order of its layers and cuts every obstruction rectangle on a layer
below ``OPEN_BELOW`` (M8) out of the square, splitting it into up to four rectangles. It
stops the hand-off on a pin below M8 in the square, or on any other shape there that it
cannot cut, and it reads the result back. The levels that get this are listed in
``OPEN_KEEPOUT`` in ``flow/handoff.mk``, the top alone. The abstract as written is kept as
``logs/elko_orf/elko_orf.whole.lef``. On the top's final database as built from this
checkout, 75 rectangles on M1 to M7 were cut into 60, and nothing else changed.

``scripts/check_sensor_square.py`` then reads the handed-off abstract, the top's DEF and
the partition's DEF of the stage that the top rests on, with KLayout, and fails the
hand-off (deleting the abstract) unless every item below passes. It takes about half a
minute.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``abstract_open``
     - no obstruction or pin on a layer below M8 overlaps the square
   * - ``abstract_straps``
     - obstructions on M8 and M9 still cover part of the square
   * - ``abstract_rest``
     - on every layer, the abstract equals the one as written less the square below M8
   * - ``elko_orf_keepout``
     - a placement blockage and a blockage on every routing layer below M8 cover the
       square in the top's DEF
   * - ``elko_orf_cells``
     - no cell outline overlaps the square, except the partition whose own north-east
       corner lies on the die's
   * - ``elko_orf_metal``
     - no wire, via, special wire or pin of the top below M8 overlaps the square
   * - ``orf_part_keepout``, ``orf_part_cells``, ``orf_part_metal``
     - the same in the partition's DEF, for its own corner square

The square is the level's ``keepout`` setting at the north-east corner of the outline.
Shapes that only touch its edges pass.

Timing models
-------------

Each model is written from the database handed off. From a routed stage (``route``,
``final`` or ``eco``) the clocks are propagated through the level's own tree, and the
parasitics are extracted from its routed wires with the kit's rules before the model is
written, so each clock pin carries the tree's insertion delay and every clock-to-output
and setup time includes it. From a placed stage the clocks are ideal and the wires are
placement estimates, and the models carry no insertion delay.

Every corner is written in a session of its own, with only that corner's libraries
loaded, because a model written with several corners loaded takes the slow
clock-to-output at every corner. The kit's extraction rules hold one process corner, so
the same parasitics serve SS, TT and FF. The constraints are those of the functional
mode, read without their ``set_driving_cell`` lines, which name a slow-corner buffer and
would be counted into every arc of the model. The models hold timing and pin
capacitance, and no power.

The insertion delay that the routed models give at the clock pins
(``max_clock_tree_path``, over the models' range of input slew), as ``make handoff``
wrote them in release 1.1 from the final databases of runs part-signoff-8 and
top-signoff-5:

.. list-table::
   :header-rows: 1

   * - model
     - pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``orf_part``
     - ``clk``
     - 201 to 260
     - 158 to 210
     - 134 to 179
   * - ``elko_orf``
     - ``clk``
     - 405 to 481
     - 317 to 380
     - 267 to 323
   * - ``elko_orf``
     - ``cfg_clk``
     - 56 to 112
     - 44 to 91
     - 36 to 76

The SRAMs have a typical view only, which serves every corner. No port path of either
level passes through an SRAM, since every port is registered on the level's side, so the
models' arcs carry no SRAM timing. Two things still rest on the typical view and are
estimates at SS and FF: the insertion delays above, which include the load of the
SRAMs' clock pins on each tree, and every path through an SRAM inside a level, which the
models leave out and the level's own sign-off times with a 10% derate. The top's
insertion delays also include the load of the partitions' clock pins, which comes from
the partition's models.

Constraints as numbers
----------------------

The project's SDC counts every port budget from its clock's arrival at a reference
register, the register nearest the mean arrival of the level's registers, by an SDC
procedure of the sign-off command that an integration team does not have. For each mode
and corner the hand-off therefore writes the constraints again from the routed level,
with its clocks propagated through the tree and its wires extracted. The mode's SDC is
first read as if there were no tree, so every budget counts from the clock's edge. The
reference register's arrival is then measured and added: its late arrival to an input's
``-max`` delay and its early arrival to the ``-min`` one, and for an output, whose
budget is what the outside register needs before its edge, the early arrival is taken
off ``-max`` and the late one off ``-min``. ``write_sdc`` writes the result, and a
comment at the head of the file gives each clock's reference register, its late and
early arrival and the mean of all its registers, and every budget with the number that
it became.

For example, at SS in ``func`` on the layout of run top-signoff-5 (release 1.1), the
top's ``clk`` reaches its reference register 424.2 ps (late) or 370.2 ps (early) after
the ``clk`` pin, so the 410 ps input budget of ``op_data`` is written as 834.2 ps and
the 455 ps output budget of ``lsu_data`` as 84.8 ps.

The bounds between the asynchronous inputs and the outputs need one more line. The path
from ``rst_n`` to ``op_ready``, ``lr_ready`` and ``lsu_valid`` is bounded by a
``set_max_delay -ignore_clock_latency`` of 909 ps, which takes an output delay as it
stands. With the arrival taken off the output delay, that path gets a bound of its own,
909 ps less the same arrival (538.8 ps at SS), so that it keeps 454 ps as before, and
likewise ``cfg_rst_n`` to ``cfg_ack``. The file's head lists these bounds too.

Each session then reads the project's SDC again with the tree built, as the sign-off
reads it, and times every port both ways. An input's worst path and an output's worst
path from each launching clock must not be looser in the written file, and the session
fails otherwise. In release 1.1, on the layouts of runs part-signoff-8 and top-signoff-5:

.. list-table::
   :header-rows: 1

   * - level
     - modes
     - port paths
     - inputs
     - outputs, worse by up to (SS, TT, FF)
   * - ``orf_part``
     - ``func``, ``shift``
     - 898, 896
     - the same
     - 20.3, 16.1, 19.1 ps
   * - ``elko_orf``
     - ``func``, ``shift``, ``lanes_off``
     - 2,454, 2,490, 2,454
     - the same
     - 53.3, 38.7, 32.2 ps

Inputs time exactly as with the project's constraints. Outputs come out worse, because
with a reference pin the timer credits the clock path that the launching register shares
with the reference register, and a number has no clock path to share. The written
constraints are therefore pessimistic on outputs, by at most the difference between the
late and early arrival of that shared path, and never optimistic.

Power intent
------------

``upf/elko_orf.upf`` and ``upf/orf_part.upf`` are IEEE 1801 (UPF 2.1). The supplies and
their states are those of *Elko-ORF integration notes*, section Supplies and power
domains.

.. list-table::
   :header-rows: 1

   * - file
     - domain
     - primary supply
     - extent
   * - ``elko_orf.upf``
     - ``PD_TOP``
     - ``VDD``, ``VSS``
     - the top level
   * - ``elko_orf.upf``
     - ``PD_GPU``
     - ``VDD_GPU``, ``VSS``
     - ``u_part0`` to ``u_part3``
   * - ``orf_part.upf``
     - ``PD_PART``
     - ``VDD``, ``VSS``
     - the partition

The top takes the partitions as hardened macros and joins their ``VDD`` pins to
``VDD_GPU`` and their ``VSS`` pins to the shared ``VSS``. The supply table ``PST_ORF``
has three states: ``ON`` (both rails on), ``GPU_OFF`` (``VDD_GPU`` off) and ``CORE_OFF``
(both off). There is no power switch, because the PMIC switches the GPU rail outside the
block, and no retention. Both rails are taken at 0.7 V, so there is no level-shifter
strategy.

The kit has no isolation cells, so the isolation is already in the RTL: an AND gate on
``VDD`` behind every partition output, whose other input is ``clamp_enable[p]`` (the
power controller's clamp register OR ``scan_mode``). The UPF describes these gates as
four isolation strategies, one for each partition, with clamp value 0, sense low and
location parent. Each names its 169 existing gates and the partition pins that they
isolate with ``-instance``, so a tool that reads it inserts no cells of its own. The list
comes from a procedure in the file, ``partition_clamps``, in the bit order of the clamp.

The strategies are the last commands of the file. A reader that refuses one stops there,
with every supply, domain and state already taken. Before the UPF is copied, the layout
tool reads each file against the level's database one command at a time, and the log
lists every command that it took or refused. It takes every command of ``orf_part.upf``.
Of ``elko_orf.upf`` it takes the 24 commands up to and including the procedure and
refuses the four strategies, because its ``set_isolation`` has no ``-instance`` option.
The hand-off fails if any other command is refused, or if a command that is taken
follows a refused one.

Before routing
--------------

A level handed off at a placed stage has no SPEF, no GDS and no constraints written as
numbers, and its models have ideal clocks and placement wire estimates. Its databases,
abstract, models, netlist, the project's SDC and the UPF are handed off as usual.

Seen to fail
------------

Each check of the hand-off was run once on a bad input, in a scratch copy of the project
whose build folder held the signed-off layouts or copies of their stamps.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``route_rounds`` changed in the partition's routing settings
     - ``orf_part route was built from other inputs``, the earlier hand-off kept
   * - a comment added to ``rtl/orf_sync.sv``, top handed off
     - ``orf_part synth was built from other inputs``, the first stage of the chain
   * - a comment added to ``flow/scripts/gds.py``
     - ``orf_part gds was built from other inputs``
   * - the top's ``route.stamp`` made newer than its database, and the partition's
       ``views.stamp`` newer than its views
     - ``has not been run since its inputs changed`` for each
   * - ``HANDOFF_STAGE=eco`` with no ECO made, and ``HANDOFF_STAGE=synth``
     - ``eco has never been built``, and no database to hand off
   * - ``HANDOFF_ECO=g7`` with the G7 partition's DEF made newer than its GDS
     - ``build/orf_part/g7.gds is missing or older than build/orf_part/g7.def: run make
       eco-g7``, exit 2
   * - a ``set_max_delay -ignore_clock_latency`` from ``clk`` to ``op_ready`` added to the
       top's ``func`` constraints
     - the written file times ``op_ready`` otherwise than the project's, the session
       fails and its file is deleted
   * - ``elko_orf.upf`` in its earlier order, with the strategies before the states
     - ``foreach refused`` and seven states after a refused command, exit 1
   * - the top's abstract as written, not cut, given to the square check
     - ``abstract_open`` fails on M1 to M7, exit 1
   * - the cut abstract less one M4 rectangle outside the square and the M8 rectangle over
       it, and a copy of the top's DEF with an inverter moved into the square, the M3
       blockage over it removed and an M4 wire added in it
     - ``abstract_straps``, ``abstract_rest``, ``elko_orf_keepout``, ``elko_orf_cells``
       and ``elko_orf_metal`` fail, exit 1
   * - an M4 shape of the pin ``clk`` moved into the square, in the abstract as written
     - the cut stops with ``pin clk on M4 lies in the keep-out``
   * - ``OPEN_BELOW=M9`` given to make
     - M8 is cut too, ``abstract_straps`` fails, and so do the layout items on the M8
       straps and their vias, the hand-off stops and its abstract is deleted

The last four rows were run on the top's final database as built from this checkout by
``make elko_orf-final``. The same copies passed once undone. The partition was also
handed off at ``route``, and at ``eco`` from an ECO made in a scratch build, where its
GDS and database are ``eco.gds`` and ``eco.odb``. A top handed off at ``eco`` was not
run. Each of the 15 written constraint files was read back in a fresh layout session,
with the same worst port slack as in the check (for example +15.8 ps for the top in
``func`` at SS). No other SDC reader was tried.
