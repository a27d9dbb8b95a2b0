Layout flow
===========

Each hardened level is built by a small Tcl library that make drives, from RTL to a placed
database. Synthesis writes a netlist, and then each layout stage reads the database of the
stage before, does one job with plain OpenROAD commands and writes its own database and a
DEF under ``build/BLOCK/``. The tools that run the steps are named only in ``tools/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
     - output
   * - synth
     - ``tools/synth.tcl``
     - synthesis at the slow corner, registers kept as written
     - ``synth.v``
   * - floorplan
     - ``flow/scripts/floorplan.tcl``
     - outline, rows and tracks, SRAM columns, keep-out, pins, taps
     - ``floorplan.odb``
   * - pdn
     - ``flow/scripts/pdn.tcl``
     - rails, straps, supply pins and the SRAMs' connections
     - ``pdn.odb``
   * - scan
     - ``flow/scripts/scan.tcl``
     - every flop swapped for its scan twin, SE on ``scan_en``
     - ``scan.odb``
   * - place
     - ``flow/scripts/place.tcl``
     - global placement, chains stitched by location, placement again, buffering, legal rows
     - ``place.odb``
   * - repair
     - ``flow/scripts/repair.tcl``
     - setup repair with ideal clocks, legal rows, path reports
     - ``repair.odb``

The clock tree (``flow/BLOCK/clock.tcl``) follows in the next stage, and ECOs
(``flow/BLOCK/eco.tcl``) run as scripts on the frozen database.

A stage is redone when the content of one of its inputs changes, not its date. Each stage
keeps a stamp file with the hashes of its scripts, the library, the constraints, its own
section of the block's settings and the stamp of the stage before, and the stamp is only
rewritten when that text changes. Synthesis hashes every file in ``rtl/``, because it finds
the modules below the top file there by name. So an edit of the placement settings reruns
place and repair only, and an edit of the RTL reruns everything.

Running it
----------

.. code-block:: sh

   make -f flow/flow.mk orf_part            # through repair
   make -f flow/flow.mk orf_part-floorplan  # through one stage
   make -f flow/flow.mk orf_part-check      # floorplan and scan targets on the placed database

A block has four files of its own in ``flow/BLOCK/``. ``setup.tcl`` holds the settings in
sections named after the stages (``## Floorplan`` and so on), ``floorplan.tcl`` places the
macros, the keep-out and the pins, and ``clock.tcl`` and ``eco.tcl`` hold the settings of
the later stages. Everything that repeats between levels is in ``flow/lib``: views of the
platform, opening and saving stages, macro columns, keep-outs, pins by target position, the
scan swap and the chain stitching. A new level needs its own four files and a name in
``BLOCKS`` of ``flow/flow.mk``.

Partition floorplan
-------------------

The partition is sized from its first synthesis at the target of 63% utilization (cells,
taps and macros over the core). Synthesis gave 39,800 cells and 5,500 um2 of logic. Scan
flops are 25% larger than plain ones, and taps and repair add the rest, so placement ends
near 6,300 um2 of cells. With the eight ``fakeram_256x64`` (16.72 x 42 um, 5,618 um2) that
needs a core of 11,900 / 0.63 = 18,900 um2.

The height comes from the SRAM columns. Four SRAMs with 2.16 um between them are 174.5 um
tall, and the columns hang from 2 um below the 30 um keep-out, so they end 8 um above the
core's bottom edge when the outline is 216 um high. The width then follows from the area,
90 um, which suits the top: four partitions 10 um apart are 390 um wide, and over the
58 um strip the die is 390 by 274 um, or 1.42 to 1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 90 x 216 um, core 1.08 um inside
   * - SRAM columns
     - west x = 1.08 um (mirrored, pins east), east flush with the core's east edge (pins west), tops at y = 182.9 um
   * - keep-out
     - 30 x 30 um at the north-east corner, placement blockage and obstructions on M1 to M7
   * - pins
     - 450 on the south edge on M5, two tracks apart at least
   * - taps
     - ``TAPCELL_ASAP7_75t_R`` every 25 um, and at both ends of each row

The SRAMs are found by their master. Which column an SRAM goes to follows from the data
flow: a search back from its ``wd_in[0]`` finds the nearest ``lr_data`` bit, and bits 0 to 63
(lanes 0 and 1) put it in the west column. The crossbar, bypass buffer and collectors then
sit between the columns and the FMA lanes below them, nearest the pins.

Every pin has a target position. Bit b of ``lr_data`` and ``lsu_data`` goes under lane b/32,
in bit order over the middle half of that lane's quarter of the width, with the two buses
interleaved. The scan pins of chain i go under the stripe of flops that the chain serves,
and the issue, control, clock and reset pins go to the middle. Pins that would overlap form
clusters, each centred on the mean of its targets, so every lane bus stays under its lane.

Power grid
----------

The partition's nets are ``VDD`` and ``VSS``, and the top joins ``VDD`` to ``VDD_GPU``.
M1 and M2 rails follow the rows. Vertical M5 straps (0.12 um wide, 5.4 um pitch) run across
the whole partition, over the SRAMs too, where they join the SRAMs' horizontal M4 supply
stripes. Horizontal M6 straps (0.288 um, 5.4 um) carry the supply pins. The grid stops at
the keep-out's obstructions. The M5 to M6 vias get a cut pitch of 0.078 um, which leaves
54 nm between cuts where pdngen would put 34.

Scan
----

After the grid, every ``DFFHQN`` and ``DFFLQN`` is replaced under its own name by ``SDFH`` or
``SDFL`` of the same size, with SE on ``scan_en``. Synthesis uses no flop without such a
twin. These scan flops have QN only, like the flops that they replace, so each stage of a
chain inverts. After the first global placement the flops are sorted by x into four
stripes of equal count, one chain per stripe, and each stripe is walked in 5 um rows of
rising y, alternately east and west. Chain i runs from ``scan_in[i]`` to a buffer on
``scan_out[i]``, in place of the RTL's tie-off. Flops named in ``scan_skip`` stay plain and
off the chains, and those in ``scan_not_last`` (first stages of synchronizers, at the top)
never end a chain. Placement then runs again from the first result.

Constraints
-----------

``constraints/`` holds one file for each clock group and interface of each level, and one
file for each mode that sources them in the order that the sign-off's port helper needs
(clocks, case analysis, loads, delays). ``constraints/ocv.sdc`` gives both levels 5% early
and late derates on cells and nets and 10% on the SRAMs, which have a typical view only.

The partition's budgets follow from the top. An input leaves a top flop (60 ps) and runs up
to 400 um along the strip with repeaters (190 ps), so it arrives 250 ps after the mean
clock edge. An output passes a clamp and up to 100 um of strip (240 ps) into a top flop
that needs 60 ps of setup, so it must be at the pin 300 ps before the edge. The top then
has 250 ps for the issue packet and 300 ps for each partition output, and the partition
keeps 632 ps and 582 ps for its own side.

The top's crossings between ``clk`` and ``cfg_clk`` and its asynchronous inputs
(``pwr_req``, ``pwr_rail_good``, ``rst_n``, ``cfg_rst_n``) keep a bound by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. ``cfg_rst_n`` has a
bound of one ``cfg_clk`` period rather than an input delay, because it drops ``cfg_ack``
through a gate, and 2.5 ns in plus 2.5 ns out would leave that gate no time. In
``lanes_off`` the clamps are closed by case analysis on the QN pins of the power
controller's ``clamp_open`` register, which read 1 while closed.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the block's settings to the
floorplan and scan targets, and ends with a line ``check_floorplan: N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - cells, taps and macros over the core, 63 +-3%
   * - keepout_cells, keepout_metal
     - no cell, and no pin or supply shape below M8, in the 30 x 30 um corner
   * - keepout_blocked
     - a placement blockage and an obstruction on each layer below M8 cover the corner
   * - signal_pins, supply_pins
     - signal pins on the south edge on M5, lane buses under their lanes, supply pins on M6
   * - macro_orientation
     - every macro fixed, with its pins facing the middle of the core
   * - scan_chains
     - each chain traced from ``scan_in[i]`` to ``scan_out[i]``, every scan flop on one, none
       over 4,000
   * - routing_layers
     - the flow's top layer and every pin within the level's limit (M6, the top M7)

To see it fail, move one cell into the corner in a copy of the DEF (its ``PLACED`` point to
75000 200000) and run the check on that copy with ``LAYOUT`` set to it:
``keepout_cells`` then fails and the script exits 1.

First placed run
----------------

On the partition at SS, with scan flops, OCV, 27 ps of uncertainty and ideal clocks
(estimated wires, no clock tree yet):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 39,803 (6,581 flops)
   * - placed instances
     - 45,068, of which 2,394 taps and end caps
   * - cell area, SRAM area
     - 6,277 um2, 5,618 um2
   * - utilization
     - 63.3%
   * - SLVT cells
     - 11.6%
   * - WNS, TNS
     - +20.2 ps, 0
   * - scan chains
     - 1,645, 1,645, 1,645 and 1,646 flops

The closest paths are inside the FMA lanes, from the product rows of F1 to the magnitude
register of F2: 28 cells deep, with light wires (fan-out 1 to 3). The slack there rests on
the depth of the RTL, not on placement, so it is the first place to look if the clock tree
takes more than 20 ps. Hold, clock skew and the fast corner are judged only from the clock
tree stage on.
