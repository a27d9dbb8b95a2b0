Layout flow
===========

Each hardened level is built by a small Tcl library that make drives, from RTL through
detailed routing to the final database and its GDS, with an ECO stage on the routed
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
     - global placement, chains stitched by location, placement again, spare cells,
       buffering, legal rows
     - ``place.odb``
   * - repair
     - ``flow/scripts/repair.tcl``
     - setup repair with ideal clocks, legal rows, path reports
     - ``repair.odb``
   * - cts
     - ``flow/scripts/cts.tcl``
     - port buffers, clock tree, setup and hold repair at SS and FF
     - ``cts.odb``
   * - route
     - ``flow/scripts/route.tcl``
     - global route, slew and timing repair, detailed route, repair on extracted wires
     - ``route.odb``
   * - final
     - ``flow/scripts/final.tcl``
     - at the top, hold repair on extracted wires at the mixed corners and the clamps'
       RTL names; filler, grid and router checks, netlist, SPEF, timing at SS, TT and FF
       (and the mixed corners at the top)
     - ``final.odb``
   * - gds
     - ``flow/scripts/gds.py``
     - the GDS, with the level below merged in
     - ``final.gds``
   * - views
     - ``flow/scripts/views.tcl``
     - abstract and timing models of a hardened level, for its parent
     - ``views/``
   * - eco
     - ``flow/scripts/eco.tcl``
     - sizing and buffering on the routed database, incremental route, extraction; not
       part of the default flow
     - ``eco.odb``, ``eco.gds``

The stages from ``cts`` on are in ``flow/backend.mk``, with their settings in
``flow/BLOCK/clock.tcl`` and ``flow/BLOCK/eco.tcl``.

A stage is redone when the content of one of its inputs changes, not its date. Each stage
keeps a stamp file with the hashes of its scripts, the library, the constraints, its own
section of the block's settings and the stamp of the stage before, and the stamp is only
rewritten when that text changes. Synthesis hashes every file in ``rtl/``, because it finds
the modules below the top file there by name. So an edit of the placement settings reruns
place and repair only, and an edit of the RTL reruns everything.

Running it
----------

.. code-block:: sh

   make orf_part                  # through repair
   make orf_part-floorplan        # through one stage
   make orf_part-check            # floorplan and scan targets on the placed database
   make orf_part-gds              # the partition to GDS
   make elko_orf-gds              # the partition to GDS and its views, then the top
   make elko_orf VIEWS_FROM=repair  # the top placed against the placed partition's views
   make elko_orf-picture          # build/elko_orf/elko_orf.png of the placed top
   make orf_part-eco              # the ECO stage on the routed partition

A block has four files of its own in ``flow/BLOCK/``. ``setup.tcl`` holds the settings in
sections named after the stages (``## Floorplan`` and so on), ``floorplan.tcl`` places the
macros, the keep-out and the pins, and ``clock.tcl`` and ``eco.tcl`` hold the settings of
the later stages. Everything that repeats between levels is in ``flow/lib``: views of the
platform, opening and saving stages, macro columns, keep-outs, pins by target position, the
scan swap and the chain stitching. A new level needs its own four files and a name in
``BLOCKS`` of ``flow/flow.mk``.

The top is synthesized against the partition's views rather than its RTL. ``HARDENED`` in
``flow/flow.mk`` names the levels that get views and ``elko_orf_BELOW`` the levels that the
top places, so the top's synthesis waits for the views and hashes them. A partition
change that leaves its views as they were therefore reruns nothing in the top. Both
levels run from a clean build folder to GDS in about 15 minutes on four threads.

Partition floorplan
-------------------

The outline, 90 x 216 um, is derived from the synthesized size at 63% utilization in
*Elko-ORF plan*, section Partition, and ``flow/orf_part/setup.tcl`` holds it as
``die_width`` and ``die_height``. The floorplan script places the rest.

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

Partition views
---------------

The partition writes ``build/orf_part/views/``: an abstract
(``orf_part.lef``) and a Liberty model for each of ``SS``, ``TT`` and ``FF``
(``orf_part_SS.lib`` and so on). Each corner is written in a session of its own, because a
model written with several corners loaded takes the slow clock-to-output at every corner.
The ports' ``set_driving_cell`` lines are muted while the constraints are read, or the
slow corner's BUFx4 would be counted into every arc.

The stage that the views come from is ``VIEWS_FROM`` in ``flow/flow.mk``, the
partition's routed database (``final``) unless make is given ``VIEWS_FROM=repair`` for an
early look at the top. From the routed database the clocks are propagated through the
partition's own tree on extracted wires, so the ``clk`` pin carries the tree's insertion
delay (a ``max_clock_tree_path`` of 195 to 251 ps at SS, by input slew) and every
clock-to-output and setup time includes it. From the placed database the clocks are
ideal, the ``clk`` pin carries the whole unbuffered clock net (3.2 pF) and the models
have no insertion delay.

The partition's pins are 0.288 um deep. With pins of 0.192 um the router dropped a via
just past the end of two of them, and the abstract showed that via's metal as an
obstruction inside the end-of-line keep-out of the top's wire on the same pin.

The abstract is 90 x 216 um with its 450 signal pins on the south edge on M5 and ``VDD``
and ``VSS`` on M6. Its obstructions follow the shapes on M1 to M6 (the routed wires, when
it comes from the routed database), and on M7 it holds only the reserved square at the
north-east corner, so the top can run M7 over the rest.

Top floorplan
-------------

The die follows from the partition's abstract. The floorplan script makes it as wide as
the row of partitions with ``partition_gap`` between them and as tall as a partition over
``strip_height``, which gives the 390 x 274 um derived in *Elko-ORF plan*, section Die.
The partitions are fixed in one row along the north edge, found as the instances of
``orf_part`` and sorted by name, so ``u_part0`` is at x = 0 and ``u_part3`` at x = 300 um.
They reach the die's west, north and east edges. Their own 1.08 um margin already keeps
their cells off the edge, so they are placed in the database rather than by the macro
placer, which wants them inside the core.

The core is the strip alone (1.08 to 57.78 um in y). Rows above it are removed and the
core area is shrunk to the rows, so the taps, the grid's rails and the placer keep to the
strip. The channels carry placement blockages as well.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 390 x 274 um, partitions at (100p, 58) um in R0, x snapped to the M5 pitch
   * - uniform SRAMs
     - ``fakeram7_256x32`` side by side from x = 14 um, tops 2 um below the strip's edge, mirrored (pins east)
   * - load-return SRAMs
     - ``fakeram7_64x256`` centred under the channels at x = 95 and 295 um, pins towards the middle
   * - keep-out
     - 30 x 30 um at the die's north-east corner (over ``u_part3``'s own square), placement blockage and obstructions on M1 to M7
   * - reserved corners
     - an M7 obstruction over every partition's north-east square, which keeps the top's grid out of it
   * - slice regions
     - a band 6 um high along the south edge under each partition
   * - west pins
     - 222 on M4, 0.192 um apart, centred on the strip
   * - south pins
     - 1,050 on M5, 0.096 um apart
   * - taps
     - ``TAPCELL_ASAP7_75t_R`` every 25 um, and at both ends of each row

The SRAM that holds the slices of partitions 0 and 1 is found by a search back from its
``wd_in[0]`` to the ``lr_data`` bit that it stores. Bit b puts it under the channel
between partitions 2(b/256) and 2(b/256)+1.

Every SRAM is then moved down by less than one M4 pitch, so that its pins, which lie on
a 48 nm grid from the macro's origin, fall on the M4 tracks. Without that the router
found no access to any of the 1,192 SRAM pins, as in the partition.

The partitions' pins lie on their own M5 tracks, which meet the top's only where a
partition stands on a whole number of M5 pitches (48 nm). At x = 100 and 200 um the pins
of ``u_part1`` and ``u_part2`` fell 16 and 32 nm off the top's tracks, and the router
reached them through vias into the thin gap between the pin row and the partition's own
shapes, leaving 300 to 600 spacing faults on M4, M6 and V6 that it could not mend. Each
partition's x is therefore snapped to the M5 pitch, which puts ``u_part1`` at 99.984 um
and ``u_part2`` at 200.016 um, and the channels are 9.98 to 10.03 um wide.

Each partition's slices are found from the netlist and kept in a region under it: the
cells that read its outputs (the clamps), and the cells that serve only one of its
``lr_data`` inputs, its ``clk`` or one of its ``lsu_data`` bits (registers and their
select gates, and the clock gate), up to three levels back. That gives 936 to 938 cells
a partition. The placer closes a region to every other cell, so the regions are low bands
below the SRAMs, which leaves the rest of the strip to the sequencer and the repeaters.

West pins go in the order of ``west_ports`` (register port, power handshake, clocks and
resets, scan, operations) as one cluster in the middle of the strip. Data bit b of
``lsu_data`` and ``lr_data`` sits right below the partition pin that it serves, so each
128-bit slice stays under its partition, and the 26 control and tag pins of the two ports
sit at x = 20 um near the sequencer.

Top power grid
--------------

The top has three supply nets. ``VDD`` feeds the strip, ``VDD_GPU`` the partitions' ``VDD``
pins, and ``VSS`` both. The partitions' supply rule is added first, so their pins stay
on ``VDD_GPU`` when every other ``VDD`` pin is connected. Each strap serves one supply
only, so the strip's grid and the partitions' grids stop at the strip's edge.

.. list-table::
   :header-rows: 1

   * - grid
     - layer
     - width, pitch (um)
     - nets
   * - strip
     - M1, M2 rails, M5 and M6 straps
     - as in the partition
     - ``VDD``, ``VSS``
   * - strip
     - M7, M8, M9
     - 0.544, 5.4; 1.8, 6; 1.6, 6.25
     - ``VDD``, ``VSS``
   * - each partition
     - M7, M8, M9
     - 0.544, 5.4; 1.8, 6; 1.6, 6.25
     - ``VDD_GPU``, ``VSS``

M7 lands on the partitions' M6 pins. The cut pitches are 0.078 um from M5 to M6 and from
M6 to M7, and 0.114 um from M8 to M9, as the sign-off's notes for ASAP7 ask. After the
grid is built, the partitions' M8 straps are joined across the channels (``VDD_GPU`` and
``VSS``), and ``VSS`` alone is joined on M9 across the strip's edge, because the shared
ground must be joined in metal. The M9 straps of the strip and of the partitions are
aligned for that. Since the partitions stand on the M5 track pitch, up to 32 nm off a
whole number of M9 pitches, each partition has a grid of its own whose M9 offset counts
from its own edge. Supply pins are kept on M9 only, where the bumps land. The grid passes
``check_power_grid`` on all three nets.

The pitch of M8 and M9 comes from the bumps. They stand on a 50 um grid at
x = 20 + 50i um (i from 0 to 7) and y = 29 + 50j um (j from 0 to 4), which puts two
columns over each partition and none over a channel, one row along the middle of the
strip and four over the partitions, and none on the keep-out. The strip's row carries
``VDD`` where i is even and ``VSS`` where it is odd, and the rows over the partitions
carry ``VDD_GPU`` where i + j is even and ``VSS`` where it is odd, so each partition has
four bumps of each. A bump's net alternates along a column, so every column needs a
strap of each net under its pad. With both nets every 6.25 um on M9, a 16 um pad covers
two or three straps of its own net, and the sign-off feeds each of them at three points
along the strap (``scripts/bump_sources.py`` prints those lines). M8 carries the current
sideways, and in the strip a bump of each net stands only every 100 um. With M8 at 1.6 um
every 10 um the drop on ``VSS`` at the strip's west end was 2.03%, over the top's 1.8%, so
each net has a 1.8 um M8 strap every 6 um. That keeps 1.2 um between straps, over the 1 um
that wide M8 needs, and M8 stays under its 2 um limit.

With M7 every 10.8 um and M9 every 12.5 um, ``VSS`` still dropped 2.23% at the
partitions' pins and 1.93% at the strip's north edge, where the partitions' ground
current crosses into the strip through the M9 joins. M7 every 5.4 um brought the
partitions' pins to 1.78%, and doubling the M9 metal of each net brought the worst
``VSS`` drop to 1.56% in a trial with 3.2 um straps. The grid takes that metal from a
halved M9 pitch rather than wider straps. The drop that the sign-off reads on this grid
is in the run record *top-signoff-2*.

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

The same step connects the test pin of every clock gate that synthesis made, which it
tied low, to ``scan_en``, so that every gate is open in shift. Flops behind one gate
take the mean place of their group in the walk, so that they follow each other on the
chain. A shift path between two gates sees the skew between them and often needed a hold
buffer, and in the first gated partition 2,877 of its 3,879 hold buffers sat on scan
inputs. With the groups kept together 463 of 1,434 did.

The top stitches by clock. ``scan_chain_clocks`` gives chains 0 to 16 the ``clk`` flops
and chain 17 the ``cfg_clk`` flops. Chains 0 to 15 enter the partitions and leave through
the clamps. In the RTL each partition's ``scan_in`` pin is fed from the top's port
through an AND gate with ``scan_en`` (``u_part_scan_gate``). Each chain is given a share
of the top's ``clk`` flops ahead of its partition chain, so that the 17 ``clk`` chains
come out even, and the share's last flop drives the gate's data pin in place of the
port. With ``scan_en`` at 0 the partitions' scan inputs are 0 in the RTL and in the
layout alike, so the equivalence checks see the same partition pins. A first version
drove the partition pins straight from the shares, which both equivalence checks found
changed, and a second put the shares behind the partition chains, which changed the
scan outputs that the testbench checks in scan mode. The stitching reads the partition
chains' lengths from the partition's placed DEF (``partition_layout``), sizes each share
to bring its chain to the mean, and fills the shares nearest first, by the distance from
each flop to the partition pin of that chain, over all 16 chains at once. Chain 16 takes
the ``clk`` flops that are left and chain 17 every ``cfg_clk`` flop. The reset
synchronizers stay plain (``scan_skip``), and no chain ends on a synchronizer's first
stage. The place log prints each share and every chain's length. The shares are 151 to
153 flops and the clk chains 1,867 or 1,868 long, so their limit is 2,000.

Spare cells
-----------

The place stage puts the spare cells in (``flow/lib/spares.tcl``), after the chains are
stitched and the second global placement, so that no spare flop joins a chain. The
settings are under the heading Spare cells of ``flow/BLOCK/setup.tcl``: the number of
groups, the radius that every row point must have a group within, and the anchors. An
anchor names instances by pattern and asks for a group beside each one (``each``) or one
at the centre of them all (``centre``). The remaining groups go one by one to the row
point farthest from the groups so far, sampled a micron apart on every row, outside
placement blockages. The mix, the amount and the anchors are derived in *Elko-ORF plan*,
section Spare cells.

A group's two tie cells and 14 spares are set in two short rows about its centre, their
inputs on the group's tie nets, and every cell and both nets are marked dont-touch before
the design repair. The legalizer then puts them on sites, and they are set FIRM, so that
no later legalization moves them. A group that falls in one of the top's slice bands joins
that band's region. The stage's log gives the groups and the farthest row point::

    spares: 45 groups, 14 anchored, farthest row point 15.0 um from a group centre
    spares: 630 spare cells in 45 groups

``make check-spares`` reads each level's final DEF and counts the spares by kind, checks
that every unused spare has its inputs on its tie nets and its output unloaded, that no
spare lies in the keep-out square, and gives the largest distance from a row point to its
nearest group. The floorplan check counts spare flip-flops apart from the chains and
prints the partition's utilization with and without the spares.

Constraints
-----------

``constraints/`` holds one file for each clock group and interface of each level, and one
file for each mode that sources them in the order that the sign-off command's SDC
procedure for port delays needs (clocks, case analysis, loads, delays).
``constraints/ocv.sdc`` gives both levels 5% early and late derates on cells and nets
and 10% on the SRAMs, which have a typical view only.

The partition's input and output delays (250 and 300 ps from the mean clock edge) stand
for the top's side of each boundary path. They are derived, and compared with the routed
top, in *Elko-ORF plan*, section Boundary budgets.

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
       longer than ``scan_max_length`` (4,000 in the partition, 2,000 at the top)
   * - routing_layers
     - the flow's top layer and every signal pin within the level's limit (M6, the top M7)
   * - outline_ratio (top)
     - die 1.4 +-0.1 to 1, long side east-west
   * - channels (top)
     - gaps between partitions at most 12 um and free of top cells

At the top, ``utilization`` judges the partition, from the cells in its placed DEF.
``keepout_cells`` leaves out the partitions, which carry the square themselves.
``signal_pins`` holds the west ports to the west edge on M4 within the strip and the rest
to the south edge on M5, each data bit under its partition, and ``supply_pins`` holds
``VDD``, ``VSS`` and ``VDD_GPU`` to M9. ``scan_chains`` traces every chain through the top's
flops into a partition pin, counts the partition chain behind that pin from the
partition's placed DEF, and goes on from the partition's ``scan_out`` pin through the
clamp. Every partition chain must be entered exactly once, and the last top flop ahead of
a partition is held to ``scan_not_last`` as a chain's end is.

To see it fail, move one cell into the corner in a copy of the DEF (its ``PLACED`` point to
75000 200000) and run the check on that copy with ``LAYOUT`` set to it:
``keepout_cells`` then fails and the script exits 1.

First placed run
----------------

Run part-place-1 timed the partition at SS, with scan flops, OCV, 27 ps of uncertainty
and ideal clocks (estimated wires, no clock tree yet):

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

First placed run of the top
---------------------------

Run top-place-1 timed the top at SS, with the partitions timed by their placed views,
scan flops, OCV, 27 ps of uncertainty and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 18,557 (4,385 flops), partitions as four macros
   * - placed cells
     - 21,034, and 2,580 taps and end caps
   * - cell area, SRAM area
     - 3,209 um2, 3,814 um2
   * - strip utilization
     - 31.9% of the 21,990 um2 core
   * - SLVT cells
     - 3.2%
   * - WNS, TNS
     - -129.1 ps, -4,560 ps (69 endpoints)
   * - scan chains
     - 4,298 (``clk``) and 81 (``cfg_clk``) flops

Two paths set the slack, and neither rests on placement. The worst four end at the
partitions' ``lsu_pop`` pins (-129 ps to -99 ps). ``lsu_valid`` leaves each partition
170 ps after the edge, passes its clamp and the AND of the four partitions in
``orf_lsu_out``, and returns to all four partitions as ``lsu_pop`` in the same cycle. The
partition's model needs ``lsu_pop`` 514 ps before the edge, so the round trip has about
200 ps for a path that crosses up to 300 um of strip twice. The partition budgets assume
that every boundary path runs from a flop to a flop, and this one does not. The fix is in
the RTL: the pop must come from a register in the top (for example a registered
"space in the output stage" that each partition combines with its own valid), or the
partition must register ``lsu_pop`` before its queue logic.

The other 65 endpoints are the scoreboard's ``head_row`` register (-86 ps to -55 ps). The
warp of a new head operation comes straight from the ``op_data`` pins (410 ps of input
delay), is decoded and fanned out to the 16-to-1 select of 1,024 pending bits, 14 cells
deep after the pin. The port's 447 ps cannot hold that. The fix is in the RTL as well:
select the row from the port register's warp one cycle later, or register the decoded
warp in the skid buffer. Placement can only trim this, by keeping the scoreboard next to
the west pins.

The scan outputs and ``scan_en`` were the worst paths before the functional modes set
``scan_en`` to 0 and dropped the setup check of ``scan_out``, which only the tester reads
in shift.

Top back end
------------

The top's back end runs the same stages as the partition (``flow/backend.mk``): clock
tree and repair at SS and FF, global and detailed routing, filler, the final database
and DEF, and the GDS. ``make -f flow/backend.mk elko_orf-gds`` builds both levels from a
clean build folder. It asks for the routed partition first, writes the partition's views
from that database, and then synthesizes and places the top against them. Its settings
are in ``flow/elko_orf/clock.tcl`` and ``flow/elko_orf/eco.tcl``.

The tree is balanced against the partitions' own insertion delay, which their models
carry on the ``clk`` pin (``max_clock_tree_path``). The four clock gates under the
partitions are reached first, about 310 ps before the last register at SS, so that a
partition's flops and the top's registers see the same edge. The top's registers
therefore sit up to 430 ps down their tree at SS, against about 190 ps to a
partition's clock pin. Every SRAM sits behind its own clock gate, which the tree
builder treats as a sink and drives through a buffer of its own to the SRAM's pin. The
partitions' and the top's trees are built through all gates. With the gates the
partition's tree reaches its registers 213 to 301 ps after its clock pin at SS, against
186 to 233 ps before, and the top's registers sit up to 580 ps down their tree.

Before hold repair the top pads hold at the uniform SRAMs' inputs at the pins
themselves (``hold_pad_masters`` in ``clock.tcl``), a ``BUFx2`` for every 12 ps short of
the margin. Repair alone put its hold buffers on the decode from the ``op_data`` pins
that these pins share with the sequencer's registers, and those paths lost their
setup.

The paths from ``op_data`` into the uniform SRAMs carry both the top's worst setup and
its worst hold, so their window is narrow, and where a later repair finds an SRAM pin
short of hold while the net that drives it has less setup slack than the repair's aim,
it pads nothing. The final stage therefore pads such pins once more after its repair,
on freshly extracted wires (``pad_hold_on_branches`` in ``flow/lib/changes.tcl``, with
``final_branch_hold_*`` in ``eco.tcl``): it follows the pin's worst hold path back to
the first cell input whose setup slack covers a pad, puts an SLVT ``BUFx2`` before it,
times the result, takes the pad out again if that input would keep under 22 ps of
setup, and routes what changed. It aims at 10 ps of hold, sign-off's 8 ps and the 1.5 ps
by which sign-off read these pins under the stage. Then the RVT buffers that hold
repair left on paths still under 24 ps of setup take the LVT cell of the same footprint,
which needs no new route, where their hold keeps 12 ps (``speed_hold_buffers``,
``final_speed_*``). Last, SRAM pins still under the routing's 12 ps of hold move the
SLVT cells on their hold paths to LVT, same footprint, nearest the pin first, where the
cell keeps 22 ps of setup (``slow_hold_paths``, ``final_slow_*``). In release 1.5 the
first padded one address pin of the odd uniform SRAM from +6.8 ps, whose driving net
kept 31 ps of setup while the branch three cells back had 51 ps; the second took 20 ps
off a path with two RVT hold buffers that flat timing had put 0.1 ps under its margin;
and the third moved one AO332 before an address pin of the even uniform SRAM, which
sign-off had read at +7.7 ps where the stage read +10.5 ps, to +12.4 ps in the stage
(run release-1.5). The stage's reading of these pins lies 1.5 to 2.7 ps above
sign-off's, which is why the last step aims at 12 ps. Taking a pad out again is untried:
in a scratch layout the layout tool had not given the pad the name asked for, and the
step stopped the stage with an error (run release-1.5).

Through the tree and the routing, hold is repaired with a window of 58 ps at the
partitions' clock pins instead of the 8 ps of the constraints. The extra 50 ps stand for
the skew between the logic rail and the GPU rail (*Elko-ORF plan*, section Clocks),
which a run with both levels at one corner cannot show. The window is set by the flow
alone (``boundary_hold_skew`` in ``clock.tcl``), so the sign-off still times those paths
with 8 ps. Every other path is repaired to 10 ps of hold margin.

The top's final stage then times the two rails at opposite corners itself. Its corners
add SS_FF and FF_SS (``report_corners`` in ``eco.tcl``): the top's cells at the first
corner and the partitions' timing views at the second, read by ``read_corner_views``
under one corner name. Before the filler goes in, hold is repaired on extracted wires at
all five corners to the routing's 12 ps (``final_hold_rounds``), with the boundary
window down to 10 ps (``final_boundary_hold_skew``), an allowance for the partitions'
views against flat timing, since the mixed corners now carry the rails' skew. For this
repair ``scan_en`` is let free, with its own paths false (``final_free_ports``): held at
0, as in the functional constraints, it shuts the AND gates in front of the partitions'
scan inputs and leaves the top's chains into them untimed, and a data pin keeps its
checks beside the scan pin, so no hold cell takes a functional path's setup. With the
partitions' clock gates each partition's tree reaches its registers about 115 ps sooner
at FF than at SS, which the 50 ps window no longer covered (release 1.2: hold -18.0 ps
with the top at SS and the partitions at FF, +1.2 ps in shift the other way). The
mixed corners stay out of the tree and the routing: with them the tree builder
balanced the top's registers 84 ps ahead of the partitions' at SS, and the routing's
repair, on estimated wires, padded the top's whole output stage, and both cost the top's
setup (run mixed-corners-1). The ECO stage times the same five corners with the same
window.

The UPF names every clamp gate by its RTL name, and timing repair may rebuild a gate as
a cell of its own name (five of the 676 clamps in release 1.2, on ``lsu_valid`` and
``scan_out`` bits). Holding the clamps fixed through repair cost the top 16 ps of setup,
since repair then could not size them either (run mixed-corners-1). The final stage therefore finds each
clamp whose name is gone as the one AND2 behind the net at its data input, through
buffers, and gives it the name back (``renamed_gates`` in ``eco.tcl``), and stops if it
finds none or several.

The tree stage puts a buffer on every output that ``buffer_ports`` leaves out because it
is constant in the functional mode. At the top these are the 18 scan outputs behind
their AND with ``scan_mode``, which switch in shift.

The top routes on M2 to M7 and keeps M8 and M9 for the supply straps. The same share of
tracks is held back as in the partition, and 0.2 on M7. After global routing the top
also runs ``repair_design`` with 40% of the slew limit in hand (``route_slew_margin``),
because timing repair leaves alone the nets that no timed path crosses. The inverted
``scan_mode`` net had 0.53 ns of slew with no repair, 0.45 ns with no margin and still
0.38 ns with this one, against a limit of 0.32 ns. The slew repair therefore also runs
with the case analysis on ``scan_mode`` and ``scan_en`` lifted, which took the net to
0.246 ns (run top-signoff-2).

The routed repair on extracted wires aims above zero: 40 ps of setup and 12 ps of hold
in the partition, 40 and 12 ps in the top (``route_setup_margin`` and
``route_hold_margin`` in ``eco.tcl``). With 5 ps at both levels the margins left at
sign-off followed placement, and the change for review case S5 cost the partition
10 ps of setup in FMA paths that it did not touch. The larger margins cost 1.2% of
cells in the partition and 3.6% of cell area in the top (runs part-signoff-5 and
top-signoff-3). The top's aim went from 25 to 40 ps after the load-store credits, when
an ``op_data`` path into the odd uniform SRAM, which carries the SRAM's hold buffers,
ended at +19.9 ps; at 40 it ends at +22.5 ps for 44 um2 of cells (run top-signoff-5).
The top's outline is fixed and its cells fill 42% of its core after that repair, so
its routing and final stages price a percent of the period at 20% of cell area
(``repair_area_per_period``, set through a procedure in ``tools/layout_hooks.tcl``)
instead of the layout tool's default of 1.2%. With the default, release 1.5's first
layout stopped its repairs with the ``op_data`` paths at +15.2 ps after the final stage
(+16.2 ps in flat timing), each repair reporting that further steps gained less than
their area was worth; with 20% they ended at +24.9 ps, for 1.8% more cell area (run
release-1.5).
Filler is
``FILLER`` and ``FILLERxp5`` in each flavour, and the final stage checks all three supply
nets and the router's rules again before it writes the database. M8 and M9 get the
extraction rules' resistance there (``upper_layer_resistance``), since the platform
gives them none and the power grid analysis stops without it. The GDS takes the kit's cells, leaves
the fakerams as empty cells drawn by their LEF pins, and takes ``orf_part`` from
``build/orf_part/final.gds``. Cells that are already in the top are kept when that file
is read in, so the partition's instances land on the same kit cells as the top's, and no
cell is renamed. The GDS is written without time stamps, so the same layout always gives
the same file and a change downstream is seen by its content.

ECO stage
---------

A later change to a routed level goes through the ECO stage (``flow/eco.mk``,
``flow/scripts/eco.tcl``), which starts from the final database and leaves the frozen
RTL and the other stages alone. It reads ``final.odb`` with the final stage's
parasitics, one corner at a time, and first judges it. With no edit to make and nothing
failing, it says so in one line (``eco: nothing to fix: setup +30.6 ps, hold +8.9 ps,
0 slew/cap violations, 0 fanout violations``) and writes its outputs from the database
as it is.

Otherwise the filler comes out and an incremental global route is opened. The level's
edit script runs first, and slew, setup and hold are then repaired only where they
fail, by sizing and buffering, with the route stage's margins and without moving cells.
Every cell that the edit and the repairs left alone is locked while the new and resized
cells are legalized, and the stage stops if a locked cell moved. The wires of each net
whose pins changed, or whose cells changed or moved, are removed, and the router routes
those nets again. Filler, the grid and router checks and extraction follow, as in the
final stage.

.. list-table::
   :header-rows: 1

   * - output
     - contents
   * - ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.spef``
     - database, DEF, netlist and parasitics after the ECO
   * - ``eco.gds``
     - the GDS, by the same merge as ``final.gds``
   * - ``eco_report.txt``
     - slack at each corner before and after, changes, router and antenna counts, run time
   * - ``eco_changes.txt``
     - every cell added, resized, moved or removed, with its master

``make orf_part-eco`` and ``make elko_orf-eco`` run it after the final stage,
``make eco`` runs both, as CI does, and ``python3 scripts/check_flow.py LEVEL eco``
judges its slack and its routing. The top merges the partition's ``final.gds``, whose
views it was built against, and ``ECO_BELOW_FROM=eco`` merges the partition's own ECO
instead.

An edit goes in a Tcl script of its own, named by ``eco_edit_script`` under the ECO
heading of ``flow/BLOCK/eco.tcl``, with its path from the top of the repository. It can
use every layout command, for example ``replace_cell`` to resize a gate, or
``insert_buffer -load_pins`` with ``-buffer_name`` and ``-net_name`` for a hold buffer.
The stage's stamp hashes the script, so an edit reruns the stage.

Run eco-1 took copies of the layouts of runs part-signoff-4 and top-signoff-2 through
the stage. Neither level had anything to fix, and the outputs were equal to the final
stage's.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / FF / TT (ps)
     - hold SS / FF / TT (ps)
     - router violations
     - run time
   * - ``orf_part``
     - +30.6 / +314.6 / +246.5
     - +23.2 / +8.9 / +16.9
     - 0
     - 16 to 25 s, 27 s with the GDS
   * - ``elko_orf``
     - +15.2 / +190.5 / +129.6
     - +30.9 / +9.9 / +18.2
     - 0
     - 16 to 24 s, 47 s with the GDS

The same run tried edits on scratch copies. Four cells of the partition's worst path
moved to a slower flavour took setup to -7.4 ps. The repair then resized one more cell,
and the stage routed 11 nets again with no violation and ended at +10.1 ps. Two resized
gates and a hold buffer changed three cells and 14 nets in the DEF, and every other cell
and wire stayed as it was. At the top a flavour change and a hold buffer routed 9 nets
clean. Repair does not recover a miss far beyond the rest: ten wide buffers on one path
(-204 ps) stayed at -276.7 ps, and the report ends with ``eco: not closed``. The
router's retry after a stop on a pin without access was tried only with a stand-in
error, since no real stop occurred.

Metal-only ECOs
~~~~~~~~~~~~~~~

A functional change after the layout freeze can be made in metal alone, on the spare
cells, while the frozen RTL and scripts still rebuild the released database. Release
1.3.1 (tag v1.3.1) made change G7 this way on release 1.3's routed partition. Its files
are kept in ``eco/g7`` and run at that tag, where ``flow/eco.mk`` holds the rules of
``eco/g7/eco.mk``, ``signoff/`` holds the change's two sign-off configurations and
``scripts/`` holds ``check_top_frozen.py``. The RTL in ``rtl/`` now carries G7, so the
next layout is built from it in full.

Each such change has a folder ``eco/NAME`` of its own: the RTL change as a patch
(``rtl.patch``), the partition's ECO settings (``orf_part.tcl``) and their edit script.
``make eco-NAME`` (``make eco-g7`` at the tag) copies ``rtl/`` and applies the patch,
synthesizes the copy with the partition's settings (``build/eco/NAME/synth.v``, the
netlist that equivalence proves the edit against), runs the ECO stage on the partition's
final database as a stage ``NAME`` beside ``final`` (``build/orf_part/NAME.odb``,
``.def``, ``.v``, ``.spef``), and writes its GDS, its views
(``build/orf_part/NAME_views``) and the top's final layout with it merged
(``build/elko_orf/NAME.gds``). The project's checks read the stage with
``PART_STAGE=NAME`` or ``NETLIST_STAGE_orf_part=NAME``.

With ``eco_metal_only`` set, the ECO stage keeps every cell and the filler where they are
and repairs nothing. It stops if the edit added, removed, moved or resized a cell, and if
it ends below the margins in ``eco_setup_goal`` and ``eco_hold_goal``. The router moves
sound wires of other nets to make way for the edited ones: on G7 it moved ten, a clock
trunk among them. So every net whose wires reach into the box round an edited net's
pins, grown by ``eco_hold_margin``, is turned special for the route, with its shapes as
special wires, and gets its own wire back afterwards. ``scripts/eco_diff.py`` compares
the DEFs before and after: cells added, removed, moved or resized, the nets whose wires
changed with their layers, and any net changed beyond the stage's own list
(``NAME_nets.txt``). Sign-off's ``frozen`` check in the change's own configuration
(``orf_part_g7.toml`` for G7) holds the base layers, placement, pins and clock tree
against the final database.

The top's own layout is the base release's, so its configuration (``elko_orf_g7.toml``)
names the top's final DEF both as its layout and as the start of ``frozen``, and sign-off
refuses that comparison ("frozen.start is the final layout itself"), which leaves the
top's configuration SIGNOFF OPEN on ``frozen`` alone (run release-1.3.1).
``make eco-NAME-top-frozen`` stands in for it: ``check_top_frozen.py`` reads the top's
final GDS and the top's GDS with the ECO'd partition merged, and compares every cell but
``orf_part`` and the cells found only under it, each cell's own shapes on every layer (by
an XOR of the two) and its placements of other cells. In run release-1.3.1 it compared
273 cells and found none changed. It failed once on a bad input, a copy of ``g7.gds``
with one box added to the top cell on layer 20 and one partition placement moved by 36
database units (``elko_orf: placements differ``,
``own shapes differ on layers [(20, 0)]``, exit 1), and without ``--changed orf_part`` it
reports the partition cell itself as changed. It reads the GDS alone: the top's netlist,
which the GDS does not carry, is the one that sign-off's ``equiv`` and ``netlist`` checks
read in the same configuration.
