Elko-ORF integration notes
==========================

Elko-ORF is the operand register file and FP32 datapath of one shader core, and the
GPU holds eight of them. It is delivered as one hardened block, ``elko_orf``, with its
four partitions (``orf_part``, instances ``u_part0`` to ``u_part3``) already placed and
routed inside it. The block runs from two supplies. The top level stays on the SoC logic
rail, and the partitions run from the GPU rail, which the PMIC removes when the GPU
idles. These notes give what the chip needs to place, power, clock and reset it. The
ports and their behaviour are specified in *Elko-ORF interface*.

Outline and pins
----------------

The block is 430 um wide (east-west) and 303 um tall. The four partitions fill the
north 245 um and the top level a 58 um strip along the south. The block uses every
metal layer up to M9 (the partitions up to M6 for signals, the top up to M7, and M8
and M9 for the supplies), so chip signals must be routed around it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock and budget
   * - west
     - ``op_valid``, ``op_ready``, ``op_data[95:0]``
     - ``clk``, input 410 ps, output 455 ps
   * - west
     - ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[11:0]``,
       ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - ``cfg_clk``, 2.5 ns in and out
   * - west
     - ``pwr_req``, ``pwr_rail_good``, ``pwr_ack``
     - asynchronous
   * - west
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     -
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - both clocks at 100 MHz in shift
   * - south
     - ``lsu_valid``, ``lsu_ready``, ``lsu_data[511:0]``, ``lsu_tag[9:0]``,
       ``lsu_store``, ``lsu_last``
     - ``clk``, output 455 ps, ``lsu_ready`` input 410 ps
   * - south
     - ``lr_valid``, ``lr_ready``, ``lr_data[511:0]``, ``lr_tag[9:0]``
     - ``clk``, input 365 ps, output 455 ps

The input delay of ``lsu_ready`` was not given to us, so we hold it to 410 ps, the
stricter of the two stated input delays. The chip must confirm this figure.

All west pins lie along the strip, within 58 um of the south-west corner. Bits 128p to
128p+127 of ``lsu_data`` and ``lr_data`` leave and enter below partition
p, that is between 110p um and 110p + 100 um from the west edge. The tag, valid, ready
and flag pins of both ports sit near the west end. Every valid/ready port is registered
inside the block, and ``op_ready``, ``lr_ready`` and ``lsu_valid`` also pass one gate
after their register (the reset gate).

The keep-out
------------

A 30 um by 30 um square at the north-east corner (x from 400 to 430 um, y from 273 to
303 um, measured from the south-west corner) holds the core's thermal sensor and
process monitor. The block places no cells there and draws no metal below M8 in it.
Its M8 and M9 supply straps may cross the square. Where the sensor's own connections
need M8 or M9 tracks over the block, the chip must tell us which, and we leave them
free.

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

The UPF describes these two domains and the supply states below. It has no power
switch, because the PMIC switches the GPU rail outside the block, and no retention.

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

We assume that ``VDD_GPU`` is never on while ``VDD`` is off.

The library has no isolation cells. Instead every partition output passes through a
clamp in the top, an ordinary AND gate on ``VDD`` that drives 0 while the clamps are
closed. The UPF describes these existing gates as one isolation strategy for each
partition (clamp value 0, the clamp enable as the isolation signal, active low, at the
parent). The layout tool's UPF reader does not accept a strategy that names existing
instances, so a tool that checks isolation may have to be told about the gates by
other means (*Elko-ORF hand-off views*). There are no level shifters either, so we
assume both rails at the same nominal voltage (0.7 V). Each level is timed with both
rails at one corner, and ``make flat-mixed`` times the boundary with the top and the
partitions at opposite corners (*Elko-ORF flat timing*).

Bump assignment
---------------

Supply enters from a 50 um bump array. We assume bump centres at x = 20 + 50i um
(i from 0 to 7) and y = 29 + 50j um (j from 0 to 4), measured from the block's
south-west corner, with 16 um pads. This grid puts two columns over each partition and
none over the 10 um channels between them (which lie at x from 90 to 100, 190 to 200
and 290 to 300 um), one row over the strip, and no bump over the keep-out.

.. list-table::
   :header-rows: 1

   * - row
     - over
     - bump at (i, j) carries
     - count
   * - j = 0
     - top strip
     - ``VDD`` where i is even, ``VSS`` where i is odd
     - 4 ``VDD``, 4 ``VSS``
   * - j = 1 to 4
     - partitions (i = 2p and 2p+1 over partition p)
     - ``VDD_GPU`` where i + j is even, ``VSS`` where it is odd
     - 16 ``VDD_GPU``, 16 ``VSS``

Each partition thus has four ``VDD_GPU`` and four ``VSS`` bumps. The vertical M9 straps
run under the bump columns and are cut at the strip's north edge, since a strap can
serve only one domain. The top's IR check is fed from these positions. If the chip's
bump grid lies differently over the block, the grid and its IR figures must be redone.

Power handshake with the PMIC
-----------------------------

The handshake uses three asynchronous levels. The block samples ``pwr_req`` and
``pwr_rail_good`` through two-stage synchronizers on ``clk``, so both must be free of
glitches, and drives ``pwr_ack`` from a flip-flop.

A power-down runs as follows:

1. The PMIC raises ``pwr_req`` and holds it.
2. The block stops accepting operations (DRAIN) and lets the work in flight finish.
   The load-store unit must keep accepting beats and returning the outstanding loads,
   or the drain never ends.
3. When nothing is left in flight, the block closes the clamps, stops the partition
   clocks and holds the partition reset (OFF). ``pwr_ack`` rises one cycle later.
4. The PMIC may now remove ``VDD_GPU``. It lowers ``pwr_rail_good`` no later than the
   rail leaves its range.

A power-up runs as follows:

1. The PMIC restores ``VDD_GPU``, raises ``pwr_rail_good`` once the rail is stable, and
   then lowers ``pwr_req``.
2. The block runs the partition clocks with the partition reset held for 16 cycles,
   opens the clamps and lowers ``pwr_ack`` (RESTORE, then ON). Operations are accepted
   again about 20 cycles after the fall of ``pwr_req``.

The PMIC must keep to these rules:

- ``pwr_ack`` 1 is the only permission to remove the rail.
- Once it has raised ``pwr_req``, the PMIC keeps it at 1 until the rail is back with
  ``pwr_rail_good`` at 1, or until it decides not to remove the rail at all. A fall of
  ``pwr_req`` while the rail is on its way down would open the clamps onto a
  collapsing rail.
- ``pwr_rail_good`` is 1 only while the rail is within its range. If it falls in ON,
  DRAIN or RESTORE, the block closes the clamps at once and goes to OFF, and the bank
  registers are lost.
- A fall of ``pwr_req`` during DRAIN returns the block to ON without a power-down.

The register port works in every state. The uniform registers are on ``VDD`` and keep
their values through a power-down, while the bank registers are undefined after it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are
active low, may be asserted at any time and asynchronously, and may be used
independently. The block releases them synchronously.

The load-store unit must be reset by the same ``rst_n`` as the block. During that
reset it drops every outstanding load of this core and every store whose data beat has
not arrived. Otherwise an old return could be taken for a new load with the same tag,
or a store could be split across the reset.

After ``rst_n`` is released the block is in OFF. With ``pwr_req`` at 0 and
``pwr_rail_good`` at 1 it powers the partitions up on its own and accepts operations
from about 20 cycles after the release. With ``pwr_req`` at 1 it stays in OFF with
``pwr_ack`` at 1. A cold boot with the GPU rail off is therefore safe. The uniform
registers are never reset and must be written through the register port before use.

Clocks
------

``clk`` is the 1.1 GHz main clock (909 ps), and ``cfg_clk`` the 200 MHz register port
clock, asynchronous to it. Both enter on the west edge. The block's clock trees,
including the gates that stop the partition clocks in OFF, are inside it, and the
timing model gives the insertion delay from the pins. The chip balances its own tree
to the ``clk`` pin with that delay. Timing is closed with 27 ps of setup and 8 ps of
hold uncertainty and 5% OCV.

Test
----

The block has 18 scan chains: four in each partition, one on ``clk`` and one on
``cfg_clk`` in the top. In shift both clocks run at 100 MHz, and ``scan_en`` and
``scan_mode`` are 1. ``scan_mode`` opens the clamps and bypasses the reset
synchronizers, so the GPU rail must be on during test. The longest chain is the top's
``clk`` chain, estimated at about 3,600 flip-flops until the first synthesis gives its
length. In functional operation ``scan_en`` and ``scan_mode`` must be 0.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole block, partitions merged in
   * - LEF
     - abstract of ``elko_orf``: outline, pins, obstructions on every layer it uses,
       and the keep-out
   * - Liberty
     - timing model of each level at the slow, typical and fast corners
   * - netlist
     - Verilog of both levels, with the partitions as instances of ``orf_part``
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``lanes_off``)
   * - UPF
     - the two domains and supply states above
   * - databases
     - the routed databases of both levels

The Makefile builds these views from the project's own checkout. The SRAMs have a
typical view only, so the timing model and the power figures that rest on them are
estimates.
