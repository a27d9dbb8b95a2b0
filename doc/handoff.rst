Hand-off views
==============

The block goes to chip integration as a set of views of each level, written from that
level's layout database. ``make handoff`` writes them for both levels, and
``make orf_part-handoff`` or ``make elko_orf-handoff`` for one. Each level's views land
in ``build/handoff/<level>/``, together with ``contents.sha256``, which lists every file
with its checksum. The logs of the sessions that wrote them are kept in
``build/handoff/logs/<level>/``. The target never starts the layout flow. It reads the
databases that the flow has left and fails if a level has none.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - view
     - where it comes from
   * - ``<level>.gds``
     - the layout, standard cells merged in
     - ``build/<level>/final.gds`` of the back end, copied if it is at least as new as
       the database handed off
   * - ``<level>.lef``
     - abstract: outline, pins and obstructions
     - ``write_abstract_lef`` on the database
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing models at the slow, typical and fast corners
     - ``write_timing_model``, one layout session a corner
   * - ``<level>.v``
     - Verilog netlist, without taps, filler and decaps
     - the database, by the flow's netlist script
   * - ``<level>.spef``
     - extracted parasitics
     - ``extract_parasitics`` on a routed database only
   * - ``constraints/``
     - the SDC of every mode, as the project keeps them
     - copied from ``constraints/``
   * - ``upf/``
     - power intent of the level, and of the partition in the top's folder
     - copied from ``upf/``

The timing models and the abstract are written by the same script that gives the top its
views of the partition, so the partition's hand-off views of a stage are exactly the ones
that the top was built against. Each corner runs in a session of its own, because a
model written with several corners loaded takes the slow clock-to-output at every
corner. The constraints are read without their ``set_driving_cell`` lines, which name a
slow-corner buffer and would be counted into every arc of the model.

The kit's extraction rules hold one process corner, so one SPEF serves all three timing
corners. The SDC files keep their own layout (``constraints/<level>/func.sdc`` sources
``constraints/<level>/clocks.sdc`` and ``constraints/ocv.sdc``), so they are read from the
level's hand-off folder as the working directory. ``interface.sdc`` also sources
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the reader needs as well.

Which database
--------------

By default each level hands off its newest database, by file date, among ``final``,
``route`` and ``repair``. A placement that is redone after a route is therefore handed
off rather than the older routed result. ``HANDOFF_STAGE=route`` picks the stage for both
levels, and ``HANDOFF_STAGE_orf_part=final`` for one. A GDS that is older than the chosen
database is left out, since it no longer matches the netlist.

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
block, and no retention.

The kit has no isolation cells, so the isolation is already in the RTL: an AND gate on
``VDD`` behind every partition output, whose other input is ``clamp_enable[p]`` (the
power controller's clamp register OR ``scan_mode``). The UPF describes these gates as
four isolation strategies, one for each partition, with clamp value 0, sense low and
location parent. Each names its 169 existing gates and the partition pins they isolate
with ``-instance``, so a tool that reads it inserts no cells of its own. Both rails are
taken at 0.7 V, so there is no level-shifter strategy.

Before the UPF is copied, the layout tool reads each file against the level's database,
one command at a time, and the log lists every command that it took or refused. In the
present version it takes every command but the four isolation strategies, because its
``set_isolation`` has no ``-instance`` option. ``read_upf`` of the whole top file
therefore stops at the strategies and leaves out the supply states after them.
``orf_part.upf`` is taken whole.

Not yet available
-----------------

Until a level is routed, its hand-off has no SPEF and no GDS. While the top is only
placed, it hands off LEF, Liberty, netlist, SDC and UPF. The timing models rest on
placement wire estimates and ideal clocks at every stage, routed ones included, because
the script that writes them does not yet read extracted parasitics or propagate the
clocks. Until it does, a model carries no clock insertion delay. The SRAMs have a typical
view only, so every timing model is an estimate at the slow and fast corners. The mixed
corner check of the two rails, which bounds how far they may drift apart, is not built
yet.
