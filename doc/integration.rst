Elko-ORF integration notes
==========================

Elko-ORF is the operand register file and FP32 datapath of one shader core, and the
GPU holds eight of them. It is delivered as one hardened block, ``elko_orf``, with its
four partitions (``orf_part``, instances ``u_part0`` to ``u_part3``) already placed and
routed inside it. The block runs from two supplies. The top level stays on the SoC logic
rail, and the partitions run from the GPU rail, which the PMIC removes when the GPU
idles. These notes give what the chip needs to place, power, clock, reset and test it.
The ports and their behaviour are specified in *Elko-ORF interface*, and the files that
make up the hand-off in *Hand-off views*.

Outline and layers
------------------

The block is 390 um wide (east-west) and 274 um tall. The four partitions, 90 x 216 um
each, stand in a row along the north edge at x = 0, 99.984, 200.016 and 300 um, with
channels of about 10 um between them, and the top level fills a 58 um strip along the
south edge. All coordinates in these notes are in um from the block's south-west corner.

The partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry the
supply grid over the whole block. The abstract (``elko_orf.lef``) obstructs M1 to M9 over
the block's shapes and its keep-outs, and chip signals must be routed around the block.
The one exception is the sensor square, which is open below M8 (see Keep-out and reserved
squares).

Pins
----

Every signal pin is a 0.024 um wide shape that reaches 0.192 um into the block. The
west pins are on M4, 0.192 um apart, and the south pins on M5, at least 0.096 um apart.
The positions below are pin centres, and every bus runs in bit order, bit 0 first, from
south to north on the west edge and from west to east on the south edge.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - position
   * - west, M4
     - ``cfg_ack``, ``cfg_addr[11:0]``, ``cfg_rdata[31:0]``, ``cfg_req``,
       ``cfg_wdata[31:0]``, ``cfg_write``
     - y = 7.596 to 22.956
   * - west, M4
     - ``pwr_ack``, ``pwr_rail_good``, ``pwr_req``
     - y = 23.148 to 23.532
   * - west, M4
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - y = 23.724 to 24.300
   * - west, M4
     - ``scan_en``, ``scan_in[17:0]``, ``scan_mode``, ``scan_out[17:0]``
     - y = 24.492 to 31.596
   * - west, M4
     - ``op_data[95:0]``, ``op_ready``, ``op_valid``
     - y = 31.788 to 50.412
   * - south, M5
     - ``lr_ready``, ``lr_tag[9:0]``, ``lr_valid``, ``lsu_last``, ``lsu_ready``,
       ``lsu_store``, ``lsu_tag[9:0]``, ``lsu_valid``
     - x = 18.780 to 21.180
   * - south, M5
     - ``lsu_data`` and ``lr_data`` bits 128p to 128p+127, interleaved
     - x = 100p + 6.68 to 100p + 83.34, under partition p
   * - M9 straps
     - ``VDD``, ``VDD_GPU``, ``VSS``
     - see Bumps

The west pins lie within the strip, since ``u_part0`` takes the rest of the west edge.
Each data bit of ``lsu_data`` and ``lr_data`` sits right below the partition pin that it
serves, so a 128-bit slice leaves and enters under its own partition.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``op_valid``, ``op_data``, ``lsu_ready``
     - ``clk``
     - 410
     -
   * - ``lr_valid``, ``lr_data``, ``lr_tag``
     - ``clk``
     - 365
     -
   * - ``op_ready``, ``lr_ready``, ``lsu_valid``, ``lsu_data``, ``lsu_tag``,
       ``lsu_store``, ``lsu_last``, ``pwr_ack``
     - ``clk``
     -
     - 455
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 2,500
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 2,500
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk``
     - 410
     - 455
   * - ``scan_en``
     - ``clk`` (``cfg_clk`` flip-flops within 10 ns of the pin)
     - 4,000 in shift
     -
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``cfg_clk``
     - 410
     - 455

The minimum delays are 0 ps. ``pwr_req``, ``pwr_rail_good``, ``rst_n`` and ``cfg_rst_n``
have no clock. Each enters a two-stage synchronizer, so the block only asks that they
are free of glitches. Every valid/ready port is registered inside the block, and
``op_ready``, ``lr_ready`` and ``lsu_valid`` also pass one gate after their register (the
reset gate). The input delay of ``lsu_ready`` was not given to us, so we hold it to
410 ps, the stricter of the two stated input delays. The chip must confirm this figure.

Every budget counts from the arrival of its clock at the top level's registers, not from
the clock pin, and the partitions' registers are balanced to those. The project's
constraints take the register whose arrival lies nearest the mean of the top level's
registers as the reference, and count an input's setup budget from its late arrival and
its hold budget from its early one (for an output the other way round). On the layout
of run top-signoff-5 at SS, the ``clk`` edge reaches the top level's registers 397 ps
after the ``clk`` pin on average, so ``op_data`` must reach its pin by 410 ps after the
reference's late arrival, 834 ps after the edge at the pin. The chip's own registers on
these ports should therefore be clocked as late as the block's, which the timing model's
insertion delay at the ``clk`` pin gives. The table gives the arrivals that ``make
handoff`` measured in release 1.1 on the final database of run top-signoff-5.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - reference, late (ps)
     - reference, early (ps)
     - mean of the registers (ps)
   * - ``clk``
     - SS
     - 424.2
     - 370.2
     - 397.2
   * - ``clk``
     - TT
     - 323.0
     - 283.2
     - 303.1
   * - ``clk``
     - FF
     - 266.6
     - 233.5
     - 250.0
   * - ``cfg_clk``
     - SS
     - 79.4
     - 67.4
     - 73.4
   * - ``cfg_clk``
     - TT
     - 57.9
     - 49.3
     - 53.6
   * - ``cfg_clk``
     - FF
     - 46.2
     - 39.5
     - 42.8

The hand-off holds these constraints in two forms. The project's own SDC needs the
sign-off command's SDC procedure to find the reference. The files
``<mode>_<corner>.sdc`` were written by the timer from the routed block with the
arrivals above already in every delay, so they need nothing else and can be read by any
SDC reader.

Keep-out and reserved squares
-----------------------------

A 30 um by 30 um square at the north-east corner (x from 360 to 390, y from 244 to 274)
holds the core's thermal sensor and process monitor. The block places no cells there and
draws no metal below M8 in it. The routed layout has neither, and the floorplan check
holds the placed layout of both levels to it. The block's supply straps do cross the
square: ten on M8 (1.8 um wide, east-west) and nine on M9 (1.6 um wide, north-south),
all of them partition straps on ``VDD_GPU`` and ``VSS`` in turn.

The abstract leaves the square open below M8. Every obstruction on a layer below M8 (M1
to M7, the vias between them and the implant layers) is cut back to the square's edges,
and no pin lies in it, so a chip tool sees the square as free on those layers. The
obstructions on M8 and M9, which stand for the block's straps, still cover it. We cut the
obstructions rather than give the block a rectilinear outline, because a LEF 5.8 outline
needs an OVERLAP layer, which the kit's technology LEF does not define, and the chip
reads that file as it is. The block's ``SIZE`` therefore stays 390 x 274 um, and a chip
placer that checks overlaps by the outline alone must be told that the sensor may overlap
the block, for example by placing it as a fixed macro.

The chip places the sensor as follows:

- The sensor macro and every shape of it lie within the square.
- It may use M1 to M7 anywhere in the square, for its own metal and its wires.
- Its wires leave the square across its north or east edge, which are the block's own
  edges, on any layer from M1 to M7. They must not cross the west or south edge, where
  the block's metal begins.
- It must not draw on M8 or M9 over the square, or connect to the block's straps there.
  The GPU rail is removed whenever the GPU idles, so the sensor takes its supply from
  the chip.
- Where the sensor needs M8 or M9 tracks over the square, the chip must tell us which,
  and we free them in the block's grid.

Every hand-off of the top checks both sides of this: the abstract has no shape below M8
in the square, and the top's DEF, and the DEF of the partition whose corner lies under
it, have the keep-out over it and no cell, wire, via or pin below M8 in it (*Hand-off
views*, section Abstract).

Every partition keeps the same square free at its own north-east corner, because the
partitions are identical, and ``orf_part.lef`` carries obstructions on M1 to M7 over it
(x from 60 to 90, y from 186 to 216 within the partition). That keeps the top's M7 grid
out, so the partition's abstract is handed off whole. In the block these squares lie at
x = 100p + 60 to 100p + 90, y from 244 to 274, and only the one of ``u_part3`` is the
sensor keep-out. The other three are inside the block and not free for the chip.

Supplies and power domains
--------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - rail
     - domain
   * - ``VDD``
     - SoC logic rail
     - the top level: sequencer, uniform registers, load-return buffer, register port,
       power controller, clamps, clock gates
   * - ``VDD_GPU``
     - GPU rail
     - the four partition instances
   * - ``VSS``
     - common ground
     - both, joined in metal inside the block

The UPF (``upf/elko_orf.upf``, with ``upf/orf_part.upf`` for the partitions) describes
these two domains and the supply states below. It has no power switch, because the PMIC
switches the GPU rail outside the block, and no retention.

.. list-table::
   :header-rows: 1

   * - state
     - ``VDD``
     - ``VDD_GPU``
     - block
   * - running
     - on
     - on
     - power controller in ON, DRAIN or RESTORE
   * - GPU off
     - on
     - off
     - power controller in OFF, ``pwr_ack`` 1 while ``pwr_req`` is 1
   * - core off
     - off
     - off
     - ``rst_n`` must be asserted when ``VDD`` returns

``VDD_GPU`` must never be on while ``VDD`` is off. The kit has no level shifters, so both
rails must be regulated to the same nominal voltage (0.7 V).

Each level signs off with both rails at one corner, SS (0.63 V, 100 C) or FF (0.77 V,
0 C). The two rails are regulated apart, so the boundary is also timed with the top at
FF and the partitions at SS and the other way round (``make flat-mixed``), and it passes
both ways (*Flat timing and the SLVT share*, section Mixed corners). The chip may
therefore run each rail anywhere between the SS and FF corners, independently of the
other. A rail outside that range, or a GPU rail scaled to another nominal voltage, is not
timed.

Bumps
-----

Supply enters from a 50 um bump array with 16 um pads. We assume bump centres at
x = 20 + 50i (i from 0 to 7) and y = 29 + 50j (j from 0 to 4). This puts one row over the
strip, four over the partitions, two columns over each partition (i = 2p and 2p + 1),
none over the channels and none over the keep-out.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 20
     - 70
     - 120
     - 170
     - 220
     - 270
     - 320
     - 370
   * - 229
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
   * - 179
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
   * - 129
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
   * - 79
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
     - ``VSS``
     - ``VDD_GPU``
   * - 29
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``

That is 4 ``VDD`` and 4 ``VSS`` bumps over the strip and 16 ``VDD_GPU`` and 16 ``VSS``
over the partitions, four of each per partition. Each bump lands on the vertical M9
straps of its net under its pad (1.6 um wide, every 6.25 um for each net). The M9 straps
are cut at the strip's north edge, since a strap can serve only one domain, and ``VSS``
alone is joined across that edge. The top's IR check is fed from these positions. If the
chip's bump grid lies differently over the block, the grid and its IR figures must be
redone.

In the abstract ``VDD`` and the strip's ``VSS`` are pins on the strip's M9 straps
(y from 1.07 to 57.0). ``VDD_GPU`` and the partitions' ``VSS`` are pins only where their
M9 straps meet the north edge, and the straps themselves are obstructions there. The
full straps are in the GDS and the DEF.

Power handshake with the PMIC
-----------------------------

The handshake uses three asynchronous levels. The block samples ``pwr_req`` and
``pwr_rail_good`` through two-stage synchronizers on ``clk``, so a change is seen by the
power controller two ``clk`` edges after it, and acts at the third. ``pwr_ack`` comes
from a flip-flop. Edges below are rising edges of ``clk``.

A power-down runs as follows:

1. The PMIC raises ``pwr_req`` and holds it.
2. At the third edge the block stops accepting operations (DRAIN) and lets the work in
   flight finish. The load-store unit must keep accepting beats and returning the
   outstanding loads, or the drain never ends.
3. At the edge after which nothing is left in flight, the block closes the clamps, stops
   the partition clocks and asserts the partition reset (OFF). ``pwr_ack`` rises at the
   next edge.
4. The PMIC may now remove ``VDD_GPU``. It lowers ``pwr_rail_good`` no later than the
   rail leaves its range.

A power-up runs as follows, counting from edge R, the third edge after the later of
``pwr_rail_good`` rising and ``pwr_req`` falling:

.. list-table::
   :header-rows: 1

   * - edge
     - block
   * - R
     - RESTORE, the partition clocks start, the partition reset stays asserted
   * - R + 16
     - the partition reset is released, after 16 running partition clock edges
   * - R + 17
     - the clamps open
   * - R + 18
     - ON, ``pwr_ack`` falls and ``op_ready`` rises, so the first operation is accepted
       at R + 19

With the rail already good, R + 19 is the 22nd edge after the fall of ``pwr_req``.

The PMIC must keep to these rules:

- ``pwr_ack`` 1 is the only permission to remove the rail.
- Once it has raised ``pwr_req``, the PMIC keeps it at 1 until the rail is back with
  ``pwr_rail_good`` at 1, or until it decides not to remove the rail at all. A fall of
  ``pwr_req`` while the rail is on its way down would open the clamps onto a
  collapsing rail.
- ``pwr_rail_good`` is 1 only while the rail is within its range. If it falls in ON,
  DRAIN or RESTORE, the block closes the clamps at the third edge and goes to OFF, and
  the bank registers are lost. Until that edge the partition outputs still reach the
  top, so ``pwr_rail_good`` should fall at least three cycles (2.7 ns) before the rail
  leaves its range.
- A fall of ``pwr_req`` during DRAIN returns the block to ON without a power-down. A
  fall that meets the end of DRAIN can find the block already in OFF. It then passes
  through RESTORE to ON without raising ``pwr_ack``, and the bank registers are
  undefined, as after any power-down.

A rail loss empties the partitions, but the load-store output stage in the top is on
``VDD`` and keeps its beats, which it still sends in OFF and RESTORE. Loads whose beats
had left the partitions stay outstanding, and the block takes their returns once it is
ON again. The load-store unit must therefore keep accepting beats and keep its
outstanding loads across a rail loss. Stores are sent whole or not at all. *Elko-ORF
interface*, section Power handshake, lists what is kept and what is lost.

The register port works in every state. The uniform registers are on ``VDD`` and keep
their values through a power-down, while the bank registers are undefined after it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are
active low, may be asserted at any time and asynchronously, and may be used
independently. Each passes a two-stage synchronizer, so the block releases it two edges of
its clock after the pin rises. ``op_ready``, ``lr_ready`` and ``lsu_valid`` fall as soon as
``rst_n`` falls, and ``cfg_ack`` as soon as ``cfg_rst_n`` falls, so no port transfers
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it ends
     - first transfer after it
   * - ``rst_n`` alone
     - the pipeline, the scoreboard, the load-return buffer, the outstanding loads and
       ``ISSUED``. Operations, beats and returns in flight are lost, bank registers are
       undefined, uniform registers keep their values. The power controller goes to OFF
     - operations from the 24th ``clk`` edge after the release, through RESTORE from
       the fifth, if ``pwr_req`` is 0 and ``pwr_rail_good`` is 1. With ``pwr_req`` at 1
       the block stays in OFF, and ``pwr_ack``, which the reset clears, is 1 again from
       the fifth edge
   * - ``cfg_rst_n`` alone
     - a register-port access under way. A write under way is either carried out or
       dropped, so the host must repeat it. The ``clk`` domain keeps running
     - a request at the third rising edge of ``cfg_clk`` after the release. A read of
       ``ID``, ``STATUS`` or ``ISSUED`` held from the release has ``cfg_ack`` at 1 after
       the sixth edge
   * - both
     - everything above
     - as for each alone

A register-port access that is under way when ``rst_n`` alone is asserted completes
after the reset, by the fifth ``cfg_clk`` edge after the release (*Elko-ORF interface*,
section Reset).

The load-store unit must be reset by the same ``rst_n`` as the block. During that
reset it drops every outstanding load of this core and every store whose data beat has
not arrived. Otherwise an old return could be taken for a new load with the same tag,
or a store could be split across the reset. A rail loss is no reason to drop them
(see Power handshake with the PMIC). A cold boot with the GPU rail off is safe, because
the block comes out of reset in OFF. The uniform registers are never reset and must be
written through the register port before use.

The partitions have no reset pin of their own. The power controller holds their reset
in OFF and for the first 16 cycles of RESTORE.

Clocks
------

``clk`` is the 1.1 GHz main clock (909 ps), and ``cfg_clk`` the 200 MHz register port
clock, asynchronous to it. Both enter on the west edge. Each domain is reset at the
rising edges of its own clock, and its synchronizer holds the reset for the first two
edges after the release, which complete it. After power-up, ``cfg_clk`` must have a
rising edge while ``cfg_rst_n`` is low before ``rst_n`` is released. Otherwise the
register port's power-up state can start one register access, which may write
``ISSUED`` or a uniform register without ``cfg_ack`` rising. Apart from that, neither
clock needs to run while its reset pin is low. Until its first edge the domain's
registers keep their values, ``pwr_ack`` among them. The block's clock trees, including the gates that stop the
partition clocks in OFF, are inside it, and each timing model gives the insertion delay
from its pins (at SS 398 to 467 ps at ``clk`` and 50 to 106 ps at ``cfg_clk``, by input
slew). The chip balances its own tree to the
``clk`` pin with that delay. Timing is closed with 27 ps of setup and 8 ps of hold
uncertainty and 5% OCV.

Clamps
------

The library has no isolation cells. Instead every partition output passes through a
clamp in the top, an AND2 on ``VDD`` that drives 0 while the clamps are closed
(``AND2x2_ASAP7_75t_R`` from synthesis, a few sized up or in another flavour by timing
repair). There are 169 for each partition, 676 in all, named
``g_part[p].u_clamp.g_bit[b].u_gate`` in the netlist. Timing repair may rebuild a clamp
under a name of its own, and the top's final stage gives it this name back. Bit b counts the partition's
outputs in this order, each bus from bit 0: ``idle``, ``lr_done_tag[9:0]``,
``lr_credit``, ``lsu_last``, ``lsu_store``, ``lsu_tag[9:0]``, ``lsu_data[127:0]``,
``lsu_valid``, ``disp_tag[9:0]``, ``disp_valid``, ``iss_credit``, ``scan_out[3:0]``.
The other input of every clamp of partition p is ``clamp_enable[p]``, the power
controller's clamp register OR ``scan_mode``, active low for isolation.

The clamps close at the edge that enters OFF, one edge before ``pwr_ack`` rises, and
open at R + 17, after the rail is good and the partition reset has been held for 16
cycles. ``scan_mode`` holds them open, so the GPU rail must be on during test.

The UPF describes the gates as one isolation strategy for each partition (clamp value 0,
the clamp enable as the isolation signal, sense low, location parent), naming the
existing gates with ``-instance``. The strategies are the last commands of the file. The
layout tool's UPF reader refuses ``set_isolation -instance`` and so stops there, with
every supply, domain and state already read. A tool with the same limitation must be told
about the clamps by other means, for example from the names above.

Test
----

The block has 18 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. Every scan
flip-flop has a QN output only, so each stage of a chain inverts, and a chain of odd
length returns its input inverted. Chains 0 to 15 pass about 150 of the top's
flip-flops and then one partition chain, and leave the partition through its clamps.
Chains 16 and 17 hold only top flip-flops. Every ``scan_out`` passes an AND gate with
``scan_mode``, so it is 0 outside test. The reset synchronizers stay off the chains. The
lengths are those of run top-scan-1, as the scan-shift simulation of the routed netlists
measured them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - top flip-flops
     - then partition chain
     - length
     - data out
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 152
     - ``u_part0`` chain 0, 1,715
     - 1,867
     - inverted
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 153
     - ``u_part0`` chain 1, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 153
     - ``u_part0`` chain 2, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 151
     - ``u_part0`` chain 3, 1,716
     - 1,867
     - inverted
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 153
     - ``u_part1`` chain 0, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 153
     - ``u_part1`` chain 1, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 152
     - ``u_part1`` chain 2, 1,715
     - 1,867
     - inverted
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 152
     - ``u_part1`` chain 3, 1,716
     - 1,868
     - not inverted
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 153
     - ``u_part2`` chain 0, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 153
     - ``u_part2`` chain 1, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk``
     - 152
     - ``u_part2`` chain 2, 1,715
     - 1,867
     - inverted
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk``
     - 152
     - ``u_part2`` chain 3, 1,716
     - 1,868
     - not inverted
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``clk``
     - 153
     - ``u_part3`` chain 0, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``clk``
     - 152
     - ``u_part3`` chain 1, 1,715
     - 1,867
     - inverted
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 153
     - ``u_part3`` chain 2, 1,715
     - 1,868
     - not inverted
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk``
     - 152
     - ``u_part3`` chain 3, 1,716
     - 1,868
     - not inverted
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 1,868
     - none
     - 1,868
     - not inverted
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``cfg_clk``
     - 81
     - none
     - 81
     - inverted

The longest chains have 1,868 flip-flops, so a scan load takes 1,868 shift cycles,
18.7 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` at 909 ps, ``cfg_clk`` at 5 ns
   * - shift
     - 1
     - 1
     - both at 100 MHz
   * - capture
     - 1
     - 0
     - as the tester chooses

``scan_mode`` opens the clamps, lets ``rst_n`` and ``cfg_rst_n`` reset their domains
straight from the pins, without the synchronizers, and lets the scan outputs through.
``scan_en`` selects the scan inputs of the flip-flops and forces every partition clock
gate on. In capture the partition clocks follow the power controller's clock enable,
itself a scan flip-flop, so a pattern that needs them must load that flip-flop with 1.
The scan ports' budgets are given under Port budgets, and shift is timed in a mode of its
own at 100 MHz.

Which view serves which step
----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - views
   * - floorplan and placement of the block in the chip
     - ``elko_orf.lef``, with the keep-out as described above
   * - chip routing around the block
     - ``elko_orf.lef``
   * - chip timing with the block as one cell
     - ``elko_orf_SS.lib``, ``elko_orf_TT.lib``, ``elko_orf_FF.lib``
   * - flat chip timing through the block
     - ``elko_orf.v`` and ``orf_part.v``, ``elko_orf.spef`` and ``orf_part.spef`` (the
       latter for each partition instance), the kit's and SRAMs' Liberty, and the
       block's ``<mode>_<corner>.sdc`` as a reference for its own budgets
   * - power intent and isolation checks
     - ``elko_orf.upf`` and ``orf_part.upf``, with the clamp names above
   * - gate-level simulation
     - ``elko_orf.v`` and ``orf_part.v`` with the kit's cell models and the SRAM models
       in ``tb/models/``
   * - IR and power-grid analysis
     - ``elko_orf.def`` and ``orf_part.def`` with the bump positions above
   * - chip DRC and LVS
     - ``elko_orf.gds`` (with the partitions merged in) and the two netlists
   * - an ECO inside the block
     - ``elko_orf.odb`` and ``orf_part.odb`` in the layout tool, or the DEF files

The SRAMs have a typical view only, so the timing models' insertion delays at SS and FF,
every path through an SRAM and the power figures that rest on them are estimates.
