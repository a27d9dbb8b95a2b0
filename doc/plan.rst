Elko-ORF plan
=============

Elko-ORF is the operand register file and FP32 datapath of one shader core in a phone
GPU. Every cycle it can accept one decoded warp instruction, read up to three operands
for each of the warp's 16 threads and start a fused multiply-add in each of 16 lanes.
A result stays in a small bypass buffer next to its lane until its last read, or until
the buffer needs the entry and writes it back to the register banks. Loads and stores
leave as 512-bit operand beats, and load data comes back on a 512-bit return port. The
block is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C), a period of
909 ps.

The ports and registers are specified in *Elko-ORF interface* and the queues, buffer
rules and partition boundary in *Elko-ORF microarchitecture*. This plan shows how the
block is put together and where its sizes and margins come from.

Block diagram
-------------

The block is one top level (``elko_orf``) and four identical partitions (``orf_part``).
The partitions are hardened once and placed four times as ``u_part0`` to ``u_part3``
from west to east. Each has ``LANES`` = 4 lanes, so partition p runs threads 4p to
4p+3 and owns bits 128p to 128p+127 of ``lsu_data`` and ``lr_data``.

The top contains the operation port and its skid buffer, the issue sequencer, the
scoreboard (one pending bit for each of the 1,024 warp registers), the uniform
registers, the load-return input register and buffer, the load-store output stage, the
register port, the power controller, the clamps, the four partition clock gates and the
four reset synchronizers.

Each partition contains a six-entry instruction queue, four register banks of two SRAMs
each, the bypass buffer (eight entries of 32 bits per lane, with tags shared by the
lanes), the bank arbiter, the bank-to-collector crossbar, the operand collectors, four
FP32 FMA lanes, a six-beat load-store queue and a four-entry load-return queue.

An operation enters on the west edge and passes two stages in the top. The issue
packet then runs east along the top strip and is written into the instruction queue of
every partition in the same cycle. The four partitions see the same packets and the
same bank traffic, so they make the same decisions and stay in lockstep. The top acts
on the AND of their reports (queue credits, dispatches, load-return writes and idle).
Operand beats drop from each partition's load-store queue through its clamps to the
top's output register and leave on the south edge right below the partition. Load
returns travel the other way, from the south edge into each partition's load-return
queue, either straight from the top's input register or from the load-return buffer
when returns back up.

As an example, take an FMA of warp 3 with sources r1 (bank), u2 (uniform) and the
immediate, writing r4. The top checks r1 and r4 in the scoreboard, reads u2 from the
even uniform SRAM and sends the packet with u2 and the immediate already resolved to
values. Each partition reads r1 from bank (1 + 3) mod 4 = 0, or from its buffer if r1
was written recently, and the result for r4 goes into a buffer entry four cycles after
dispatch.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - T0
     - top
     - port register and two-entry skid buffer (``op_ready`` comes from a flip-flop),
       uniform SRAM addresses of the head operation
   * - T1
     - top
     - scoreboard check of bank sources and destination, uniform read data, value
       selection, partition credit, issue register
   * - P2
     - partition
     - issue packet written into the instruction queue
   * - P3
     - partition
     - tag match of each bank source against the buffer, bank arbitration, SRAM
       address and enables, buffer hits selected into the collector
   * - P4
     - partition
     - SRAM read data through the crossbar into the collector
   * - P5
     - partition
     - dispatch into the FMA input registers and the allocated buffer entry, or into
       the load-store queue
   * - F1 to F4
     - partition
     - FP32 fused multiply-add, F4's register being the buffer entry

Counting edges from the one at which ``op_ready`` and ``op_valid`` accept an operation
(edge 0), the issue register is loaded at edge 1, the queue at edge 2 and the FMA inputs
at edge 5. The result is in the buffer at edge 9. A dependent operation can be loaded
into the issue register at edge 8, reaches P3 right after edge 9 and finds the result
there. An operation whose sources are all values or buffer hits skips P4 and reaches its
FMA inputs at edge 4, so a chain of dependent FMAs in one warp, each taking its
predecessor from the buffer, runs at one every six cycles, and six or more warps in turn
keep the lanes busy. Own conflicts (three sources in one bank, or two or three uniform
sources in one uniform SRAM) add up to two cycles, which gives the bound of 7 edges to
the FMA inputs. The exact conditions of that bound are stated in *Elko-ORF interface*,
section Latency.

The sustained workload must reach 0.9 instructions per cycle. Every result that is not
killed by a last read costs a bank write and every buffer miss a bank read, so the rate
depends on the operation mix. The mix is given in *Sustained workload*, and the
cycle-level performance model described in *Protocol and performance models* shows the
target on it.

Stage budgets
~~~~~~~~~~~~~

A register-to-register path has 909 ps less 27 ps of setup uncertainty, less about
60 ps for the launching flop's clock-to-output (35 ps) and the capturing flop's setup
(25 ps), which
leaves 822 ps for logic and wire. The 5% OCV derate takes about 40 ps of that. An ASAP7
gate costs 15 to 25 ps at the slow corner, so the RTL keeps to about 25 gate levels
(375 to 625 ps) and leaves the rest to wire and the derate.

The SRAMs have a typical view only, and timing through them carries a 10% derate. Their
Liberty gives 218 ps from clock to read data and 50 ps of setup, so we budget 240 ps
and 55 ps. A path that ends at an SRAM has 909 - 27 - 35 - 55 = 792 ps, and one that
starts at an SRAM has 909 - 27 - 240 - 25 = 617 ps. From an input pin the input delay
takes the place of the clock-to-output, so the uniform SRAMs' address has
909 - 410 - 27 - 55 = 417 ps. Their gates' enable must settle 82 ps before the gate's
edge, which comes about 60 ps ahead of the SRAM's, so it has about 330 ps. The input
delay counts from the registers' mean clock arrival, and the 5% derates on the top's
tree of about 530 ps take some 50 ps more from both.

.. list-table::
   :header-rows: 1

   * - stage
     - path
     - budget (ps)
     - what must fit
   * - T0
     - ``op_data`` pin to port register (input delay 410 ps)
     - 447
     - input buffer and skid select
   * - T0
     - head operation to uniform SRAM address
     - 792
     - source kind decode and SRAM select
   * - T0
     - ``op_valid`` and ``op_data`` pins to uniform SRAM address and clock gate enable
       (input delay 410 ps)
     - 417 (address), 330 (enable)
     - source kind decode, first source in the SRAM, address select
   * - T1
     - uniform SRAM data to issue register
     - 617
     - value select per source
   * - T1
     - scoreboard to issue register
     - 822
     - four 1,024-to-1 reads, hold and credit logic
   * - P3
     - queue head to bank SRAM address and enable
     - 792
     - 24 tag compares, arbitration, address mux
   * - P3
     - buffer hit to collector
     - 822
     - 8-to-1 select per source and lane
   * - P4
     - bank SRAM data to collector
     - 617
     - crossbar from four banks to three sources
   * - P5
     - collector to FMA inputs or load-store queue
     - 822
     - dispatch check and entry allocation
   * - F1 to F4
     - one FMA stage
     - 822
     - the split of the FMA is given in *FMA lane*
   * - top
     - ``lr_data`` pin to input register (input delay 365 ps)
     - 492
     - input buffer
   * - top
     - output register to ``lsu_*``, ``lr_ready``, ``op_ready`` pins (output delay
       455 ps)
     - 392
     - reset gate and output buffer

The budgets of the paths that cross the partition boundary depend on the floorplan and
are derived under Floorplan, section Boundary budgets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro (um)
     - count
     - organisation
   * - register banks
     - ``fakeram_256x64`` (16.72 x 42.0)
     - 8 per partition, 32
     - bank b holds register r of warp w when (r + w) mod 4 = b, at address
       ``{w, r[5:2]}``. The two SRAMs of a bank hold lanes 0 and 1 and lanes 2 and 3
   * - uniform registers
     - ``fakeram7_256x32`` (8.36 x 42.0)
     - 2
     - even registers in the first, odd in the second, address ``{warp, reg[4:1]}``.
       Written only from the register port
   * - load-return buffer
     - ``fakeram7_64x256`` (33.25 x 46.8)
     - 2
     - 64 returns of 512 bits. The first holds the slices of partitions 0 and 1, the
       second those of 2 and 3. The tags are in flip-flops

For example, register r5 of warp 3 lies in bank (5 + 3) mod 4 = 0 at address
3 x 16 + 1 = 49, and uniform register u6 of warp 3 in the even SRAM at address
3 x 16 + 3 = 51. Neighbouring registers of a warp fall in different banks, and so does
the same register of neighbouring warps.

Every SRAM sits behind a wrapper module, which also holds the SRAM's clock gate (Clocks,
section Clock gating). The macros have a typical view only, so every figure that rests
on them (timing through them, their power and the IR drop they cause) is an estimate.

Clocks
------

``clk`` enters on the west edge, inside the top strip, and runs as a trunk east along
the strip. It feeds the top's registers and four clock gates, one under each
partition next to its clock pin. Each gate is an ``ICGx1_ASAP7_75t_R`` behind a wrapper,
enabled by the power controller (off only in OFF) and forced on by
``scan_en`` on its test pin. Each partition builds its own tree from its clock pin.

The top's tree is balanced against the insertion delay that the partition's timing
views give, so that a top register and a partition register see the same edge. This
holds only while both rails sit at the same voltage. The top runs from the logic rail
and the partitions from the GPU rail, which is regulated separately, so in use one can
be faster than the other. With a partition tree of about 200 ps running 25% slow, the
partition's capture clock arrives about 50 ps late. Hold then fails on short top to
partition paths, and partition to top paths lose the same 50 ps of setup, while every
run with both levels at one corner passes. We therefore make two rules:

- The project's flat-timing script also runs at mixed corners, once with the top fast
  and the partitions slow and once the other way round, and must pass both.
- The boundary budgets (Floorplan, section Boundary budgets) keep 50 ps for this skew
  on each crossing. Short paths from top registers under a partition (the load-return
  slice, ``lsu_pop``, the scan chains) are fixed for hold with 58 ps of margin, the
  8 ps hold uncertainty plus the skew.
- Since release 1.2.1 the top's final stage also times the two rails at opposite
  corners, its own cells at one and the partitions' timing views at the other, and
  repairs hold there on extracted wires, the chains into the partitions included.

The mixed-corner run on the layouts of part-signoff-3 and top-signoff-2 (run
flat-signoff-2) clocked the partitions' registers 70 to 80 ps away from the top's port
registers, more than the 50 ps reserve. In release 1.1 the boundary passed both ways,
with hold at +25.5 ps (top at FF) and +13.5 ps (top at SS). The clock gates of release
1.2 deepen each partition's tree to about 290 ps at SS, which runs about 115 ps faster
at FF, and with the top at SS and the partitions at FF hold missed by 18.0 ps on paths
out of the partitions' load-store queues (run release-1.2). Larger reserves closed those
paths but cost the top's setup on its port paths. The top's tree and routing therefore
keep the 58 ps hold window at the partitions' clock pins and a 50 ps minimum delay on
the paths out of the partitions, and its final stage times the mixed corners directly
and repairs what is short there, with a reserve of 10 ps left for the partitions' views
against flat timing (*Layout flow*, section Top back end). The boundary paths
have the setup slack given under Boundary budgets.

``cfg_clk`` (200 MHz) serves only the register port's own logic at the west end of the
strip, 81 flip-flops as built. It is asynchronous to ``clk``.

In scan shift both clocks run at 100 MHz from their own pins, ``scan_en`` enables
every clock gate and the clamps are held open. There are no generated or divided
clocks.

Clock gating
~~~~~~~~~~~~

Release 1.1 clocked every flip-flop and every SRAM in every cycle. Run power-1 measured
where its power went at the sustained workload. Of a partition's 45.75 mW the eight bank
SRAMs drew 24.95 mW, although each is accessed in only 17% of the cycles, because the
SRAM's Liberty charges 1.345 pJ on every clock edge whatever the chip enable does. The
flip-flops drew 10.66 mW, the clock tree 3.42 mW and the logic 6.73 mW. Of the 6,861
flip-flops 6,791 have a load enable, which is active in about a quarter of the cycles,
and their hold multiplexers took 650 um2, 3.5% of the core. The top's own power was
22.6 mW, of which 12.4 mW in its four SRAMs, although the load-return SRAMs were never
accessed in the workload.

We therefore gate the clock of every SRAM and of every register group that shares a load
enable, as *Elko-ORF microarchitecture*, section Clock gating, describes. The targets of
this step follow from the measurement:

- An SRAM behind its gate draws its leakage (0.129 mW) plus 2.96 mW times its access
  rate, about 0.65 mW at 17%, which saves about 19 mW a partition. Gating the registers
  saves most of their clock pins' power, against the gates' own. We aim at no more than
  32 mW a partition, which leaves room for the gates, the deeper tree and the hold
  buffers that the gates' skew costs.
- The block draws four partitions and the top's own power. Gating the top's SRAMs takes
  about 10 mW off its 22.6 mW, so the block comes to at most 4 x 32 + 13 = 141 mW, and
  we aim at no more than 150 mW.
- The gated registers lose their hold multiplexers, about 650 um2 a partition, which is
  more than the 2.6 points of utilization above 63% that release 1.1 had after placement
  and repair. The partition must come back to 63%, at most 63.5%, in the same outline.

Power targets are the workload's own power. The IR figures below add an allowance to
each SRAM, and the goals in the sign-off configurations subtract it again.

A gate's enable is sampled by the gate's latch and must be settled before the rising
edge at the gate's clock pin, less the gate's setup time, which reaches 82 ps at the slow
corner with a slow clock edge. The gate's clock pin is reached ahead of the flip-flops
behind it, by the gate's own delay and any buffers below it. The tree builder balances
the flip-flops behind the gates against the others, so the gates themselves sit up to
136 ps ahead of the latest register in a partition. An enable that leaves a flip-flop
therefore has the period less that lead, the flip-flop's clock-to-output of about
35 ps, the gate's setup time and the 27 ps of uncertainty, about 630 ps at the least.
The registers' enables are set by the same logic as their hold multiplexers were, so
only those on long paths lose by it, and synthesis leaves a register ungated whose
enable is late. The SRAM gates sit beside their SRAMs and drive a tree buffer that
drives the SRAM's clock pin, so they run about 60 ps ahead of it at the slow corner.
Their enables come from the bank arbiter in P3 in the partitions and from the port
register's decode and the load-return path in the top.

The uniform SRAMs are the exception, because their address and enable come straight
from the ``op_data`` and ``op_valid`` pins through the sequencer's decode, within the
same cycle. Their input budget of 410 ps counts from the mean clock arrival of the top's
registers, and with 5% derates the SRAM's clock at the slow corner arrives about 60 ps
ahead of that mean, while at the fast corner it arrives about 40 ps after it, against
the SRAM's 50 ps of hold. The address pins' setup and hold and the gate's enable are
therefore the top's tightest paths. Hold at those pins is padded at the pins themselves,
so that the decode that they share with the sequencer's registers stays fast. Sign-off
times every gate in every mode and corner.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - register port request
     - ``cfg_clk``
     - ``clk``
     - request level through a two-stage synchronizer. Address, write flag and write
       data are held by the four-phase handshake and sampled only after the
       synchronized request
   * - register port acknowledge
     - ``clk``
     - ``cfg_clk``
     - acknowledge level through a two-stage synchronizer. Read data is held in a
       ``clk`` register until the request falls and is sampled only after the
       synchronized acknowledge
   * - power request and rail good
     - PMIC (asynchronous)
     - ``clk``
     - ``pwr_req`` and ``pwr_rail_good`` each through a two-stage synchronizer
   * - power acknowledge
     - ``clk``
     - PMIC
     - ``pwr_ack`` driven from a flip-flop of the power controller
   * - ``rst_n``
     - asynchronous
     - ``clk``
     - reset synchronizer, asynchronous assertion and release after two edges
   * - ``cfg_rst_n``
     - asynchronous
     - ``cfg_clk``
     - reset synchronizer, asynchronous assertion and release after two edges

Every synchronizer is a wrapper module. ``scan_en`` and ``scan_mode`` are static in
functional operation and are set by case analysis.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - what it sets
   * - top
     - ``func``
     - ``clk`` at 909 ps and ``cfg_clk`` at 5 ns, ``scan_en`` and ``scan_mode`` 0, the
       port budgets, and the partitions timed through their views with the clamps open
   * - top
     - ``shift``
     - both clocks at 10 ns, ``scan_mode`` 1, so the clamps are open and the reset
       synchronizers are bypassed, and ``scan_en`` timed from its pin with 4 ns of
       input delay on ``clk``
   * - top
     - ``lanes_off``
     - as ``func``, but the clamp register is set to closed by case analysis, so every
       clamp output is 0 and the partition outputs are not timed
   * - partition
     - ``func``
     - ``clk`` at 909 ps, the boundary shares as input and output delays, ``scan_en``
       among the inputs
   * - partition
     - ``shift``
     - ``clk`` at 10 ns, ``scan_en`` timed from its pin with 5 ns of input delay

Resets
------

``rst_n`` and ``cfg_rst_n`` each pass through a reset synchronizer built from two
flip-flops with an asynchronous clear. Its output falls with the pin and rises two edges
after the pin is released. It is the synchronous reset of every functional flip-flop in
its domain, and it also gates ``op_ready``, ``lr_ready`` and ``lsu_valid`` (or
``cfg_ack``) directly, so that no port transfers in the cycles before the reset has
reached its registers. ``rst_n`` has a second synchronizer that drives only those port
gates, because the domain reset fans out to every register and would reach the gates too
late for the 455 ps output budget. A fourth synchronizer brings ``rst_n`` to the register
port's ``cfg_clk`` side. The synchronizers stay off the scan chains and are bypassed by
``scan_mode``. They are the only flip-flops with an asynchronous clear. Every other
flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
one.

The partitions have no synchronizer of their own. Their ``rst_n`` is a synchronous
signal from the power controller, held low in OFF and for 16 cycles of running clock
in RESTORE. A reset of ``clk`` sends the controller to OFF, so the partitions are always
reset through RESTORE before their clamps open. What each reset alone does at the ports
is stated in *Elko-ORF interface*, section Reset.

Power domains and clamps
------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - rail
     - serves
   * - ``VDD``
     - SoC logic rail, always on while the core is used
     - the top, its SRAMs, clamps, clock gates and power controller
   * - ``VDD_GPU``
     - GPU rail, removed by the PMIC when the GPU idles
     - the four partitions
   * - ``VSS``
     - shared ground, joined in metal
     - both

The library has no isolation cells. Every partition output therefore passes through a
clamp in the top, an ordinary AND gate on ``VDD`` whose other input is the clamp
enable, so a closed clamp drives 0. There are 169 outputs per partition, 676 clamps in
all. The clamp enable comes from the power controller's clamp register and is forced
open by ``scan_mode``. Partition inputs need no clamp, because they are driven from the
powered top.

The power controller has four states (ON, DRAIN, OFF, RESTORE), given with their port
behaviour in *Elko-ORF interface*, section Power handshake. In short, the clamps close
in the first cycle of OFF, before ``pwr_ack`` rises, and open only after the rail is
good and the partitions have been held in reset for 16 running cycles. If
``pwr_rail_good`` falls in ON, DRAIN or RESTORE, the clamps close in the next cycle and
the controller goes to OFF. Bank registers are lost in every OFF, while the uniform
registers stay on the logic rail and keep their values.

Floorplan
---------

The floorplan is sized from synthesis at the 63% utilization of the specification,
counting cells, taps and macros over the core area. Every figure in this section comes
from the build of commit d1adf84, whose databases are the layouts signed off in runs
part-signoff-4 and top-signoff-2. The change for review case S5 and the routed repair's
larger margins moved the counts a little without changing the outline, the pins or the
chains. The load-store credits of review case L1 grew the partition's load-store queue
from four to six beats (280 flip-flops) and moved more. In the layouts of
part-signoff-8 and top-signoff-5 the partition has 41,556 cells after synthesis, 6,861
flip-flops and 48,344 cells at the final database, the top 17,463 and 26,579, and the
whole block 183,687 after synthesis and 219,955 at the final database, against the
estimate of about 310,000. The partition's placed utilization is 65.6% after repair,
within the floorplan check's 3 points of the 63% target, and 67.1% at the final
database. Its scan chains are 1,715 or 1,716 flip-flops long. Since run top-scan-1 each of them
follows 151 to 153 of the top's flip-flops, and the top's own clk chain has 1,868. An eight-beat queue took the placed utilization to 67.0% and was given up (run
part-signoff-7).

Cell counts
~~~~~~~~~~~

A cell here is a standard cell other than a tap, an end cap or a filler. SRAMs are
counted apart, and at the top the four partitions too.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
     - block (four partitions and the top)
   * - synthesis
     - 39,581
     - 17,638
     - 175,962
   * - placement
     - 42,709
     - 19,903
     - 190,739
   * - clock tree and its repair
     - 43,819
     - 23,249
     - 198,525
   * - routed, final database
     - 43,938
     - 25,335
     - 201,087
   * - taps and end caps
     - 2,394
     - 2,580
     - 12,156
   * - SRAMs
     - 8
     - 4
     - 36

The synthesis and final counts are also the ``synth_cells`` and ``placed_cells`` of the
sign-off reports of those runs. The partition has 6,581 flip-flops and the top 4,390 at
every stage, and the cells added after synthesis are mostly the buffers and inverters of
placement, the clock tree and repair.

The requirements estimate about 310,000 cells as placed, 70,000 in each partition and
30,000 in the top. The routed block has 201,087, which is 108,913 cells or 35% fewer, and
213,243 with its taps and end caps. Nearly all of the shortfall is in the partitions,
43,938 each against 70,000, while the top has 25,335 against 30,000. The size of a cell
came out as estimated (5,516 um2 of logic for 39,581 synthesized cells, 0.139 um2 a
cell), so the estimate was high in count and not in area. ``LANES`` is already at its
maximum of 4, and we report the count as it is.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late logic fix can be made in metal with the
base layers frozen. The fixes that we expect in this design are small: an enable or a
select gated by one more term (an SRAM enable held in reset, a queue write held while a
partition is off), a polarity turned, a register stage added to a late signal, a long net
buffered, or a clock gate added in front of a few registers. Each needs one to four
gates, a register or a clock gate close to the logic that it changes. The spares come in
groups, one spare of each kind to a group, so that a fix finds every kind within one
group's reach.

.. list-table::
   :header-rows: 1

   * - kind
     - cell (RVT)
     - used for
   * - two-input NAND, NOR, AND, OR
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - an enable, select or reset term added to a signal
   * - inverter, two strengths
     - ``INVx2``, ``INVx4``
     - a polarity turned, a select inverted for the multiplexer
   * - buffer, two strengths
     - ``BUFx2``, ``BUFx4``
     - a long or newly loaded net driven again, a hold delay
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``
     - a two-level term in one cell
   * - 2:1 multiplexer
     - ``AO22x1``, with a spare inverter for the select
     - a value chosen by a new select; the kit has no multiplexer cell
   * - scan flip-flop without reset
     - ``SDFHx1``
     - a register stage, with a reset gate from the same group where it needs one
   * - flip-flop with reset
     - ``DFFASRHQNx1``
     - a register with an asynchronous reset; the kit has no scan flip-flop with a reset
   * - clock gate
     - ``ICGx1``
     - a gated clock for a few registers, with its test pin on ``scan_en``

The cells are RVT, the flavour that most cells of both levels use (23,688 of 42,312
cells in the partition and 22,308 of 30,002 in the top in release 1.2.1). Each group
also holds one low and one high tie cell, which drive every spare input of the group.

We size the spares at about 1.5% of a level's final cells, the share that a block of
this size usually sets aside for fixes after the layout freeze. A group holds 14 spares,
so the partition's 42,312 final cells give 635 / 14, about 45 groups (630 spares), and
the top's 41,277 (run release-1.4, with the scoreboard's record of loads outside the
partitions and the three-entry output stage) give 619 / 14, about 44 groups (616 spares).
The whole block then holds 4 x 630 + 616 = 3,136 spares. The count follows the level's size and not its free area,
and the spares add 95.8 um2, 0.6 points of the partition's utilization (62.4% after
placement and repair, 61.8% without them, in release 1.3).

Groups are placed so that every point of a row has a group within 25 um, which keeps a
fix's new wires short against the 909 ps cycle. Groups with a purpose come first:

.. list-table::
   :header-rows: 1

   * - level
     - groups placed beside
   * - partition
     - each of the eight SRAM clock gates; the collector; each lane's FMA; the load-store
       queue at the south pins
   * - top
     - the load-store output stage; each partition's clamps; the power controller; the
       clock gates of the two uniform and the two load-return SRAMs

The remaining groups fill the rows, each at the row point farthest from the groups so
far, and none lies in the keep-out square, nor within 10 um of the partition's clock
port, whose sites the tree's root buffer takes. In release 1.3 the farthest row site
lies 16.1 um from a group in the partition and 24.3 um in the top (``make
check-spares``, run release-1.3). The top's power-controller group stands at the centre
of all the controller's registers, which spread along the strip, about 46 um from its
state machine (*Elko-ORF design review*, C4); anchored at the state machine instead, the
top's placement moved and its setup fell from +20.6 to +9.7 ps in the flow, so release
1.3 keeps the wider anchor.

Spare inputs sit on the tie nets of their group, never straight on a rail, so that a
metal edit can cut any one of them loose. Outputs are left unloaded. The spare
flip-flops have their clock and data on the low tie, and ``DFFASRHQNx1`` its reset
asserted and set released, so none is in a scan chain or on a clock tree. Every spare
and tie cell is named ``spare_gNN_KIND`` (``spare_g07_and2``), and the tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``. Spares and tie nets are marked dont-touch, so that
no repair, sizing, buffering or removal reaches them, and they are fixed in place after
placement.

The checks treat the spares as follows.

.. list-table::
   :header-rows: 1

   * - check
     - what it makes of the spares
   * - floorplan and scan check
     - counts the spare flip-flops apart, fails if one is on a chain, and prints the
       utilization with and without the spares
   * - spare check (``make check-spares``)
     - counts the spares of each level by kind, checks their connections and gives the
       largest distance from a row point to its nearest group, and for each kind to the
       nearest group where a spare of that kind is still free (the same before any edit)
   * - scan shift
     - the chains hold no spare, so a load of every chain passes them by
   * - power cycle
     - the spares' outputs reach nothing, so no output of the top can follow them
   * - equivalence, ours and sign-off's
     - the spares are registers and gates that no output or register reads, and both
       proofs pass with them at both levels
   * - sign-off's logic check
     - finds nothing in the spares at either level: no latch, loop, constant output,
       unread input, undriven net or fighting driver, since their inputs are on tie
       cells and their outputs drive no net. An ``[[allow]]`` that names them fails the
       check as a name that matches no finding (a trial run on the partition), so the
       configurations list none

Partition
~~~~~~~~~

The partition's core must hold its placed cells, its taps and its eight SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - stage
   * - placed cells: the logic of synthesis (5,516 um2 for 39,581 cells), 480 um2 more
       for the scan flip-flops and 218 um2 of buffers
     - 6,213
     - placement
   * - 2,394 taps and end caps
     - 70
     - floorplan
   * - eight ``fakeram_256x64`` at 16.72 x 42.0 um
     - 5,618
     - floorplan
   * - total
     - 11,901
     -

At 63% that needs a core of 11,901 / 0.63 = 18,890 um2.

The height is set by the SRAM columns. The four low SRAMs of the banks form a column
along the west side and the four high SRAMs a column along the east side, pins facing
inward. Each column is four SRAMs of 42.0 um with 2.16 um between them, moved down onto
the M4 tracks, and it reaches from y = 8.10 um to y = 182.94 um. Its top lies 32 um
below the core's north edge, which is the 30 um square described below and a 2 um halo.
The column (174.8 um), the square and halo (32 um) and the two core margins of 1.08 um
add up to 209 um, and we take 216 um (800 rows of 0.27 um), which leaves 7 um of rows
between the foot of the columns and the core's south edge.

The width then follows from the area. 18,890 um2 over the core's 213.84 um is 88.3 um,
or 90.5 um with the margins, and we take 90 um. That makes the core 87.86 x 213.84 um
(18,788 um2) and puts the placed design at 63.3%, inside the floorplan check's 63 +-3%.
The clock tree and its repair bring it to 64.1%, as does routing, and sign-off reports
64.1% for the final database. The outline is 90 x 216 um, or 19,440 um2, against the
specification's goal of at most 20,000 um2 for ``orf_part``.

Every partition reserves a 30 um by 30 um square at its north-east corner with no cells
and no metal below M8. In ``u_part3`` this square is the sensor keep-out at the die's
north-east corner, and the other three carry it because the partitions are identical.
The columns leave a channel 54.4 um wide between them (x = 17.80 to 72.20 um), and all
logic sits in that channel, in the band above the columns west of the square and in the
7 um of rows below them. The placer sets the logic by its connections. In this build most
registers of FMA lane 1 sit nearest the pins (y = 8 to 35 um), those of lane 3 at
y = 138 to 163 um and those of lanes 0 and 2 near the north edge (y = 166 to 210 um), so
the lanes do not form a band along the south edge.

Die
~~~

The partitions stand in one row along the north edge, 10 um apart, above a strip that
holds the whole top level. The die is 4 x 90 + 3 x 10 = 390 um wide. The strip is 58 um
high, because the load-return SRAMs are 46.8 um tall and stand 2 um below its north edge,
with rows below them for the partitions' slices. The die is then 216 + 58 = 274 um
tall, 106,860 um2 in all, and its ratio is 390 / 274 = 1.42. The specification asks for
about 1.4 to 1 and sets a goal of at most 110,000 um2 for ``elko_orf``.

Each partition stands on a whole number of M5 pitches (48 nm), so ``u_part1`` and
``u_part2`` move by up to 32 nm, and the channels are 9.984, 10.032 and 9.984 um wide,
under the limit of 12 um. No top cells are placed in them.

The strip's core runs from y = 1.08 um to 57.78 um over 387.8 um, 21,990 um2. After
routing it holds 3,509 um2 of cells, 75 um2 of taps and 3,814 um2 of SRAMs
(2 x 351 + 2 x 1,556), 33.6% of the core. Its height is set by the SRAMs and the
outline ratio rather than by area, and the spare room goes to the buffering of the long
wires described under Boundary budgets.

From west to east the strip holds the register port (x = 2 to 40 um), the two uniform
SRAMs side by side from x = 14 um, and the sequencer and scoreboard, most of whose
registers lie between x = 52 and 244 um. The two load-return SRAMs stand under the
``u_part0``/``u_part1`` and ``u_part2``/``u_part3`` channels, centred at x = 95 and
295 um, so that each serves the two partitions on either side. Under each partition a
band 6 um high along the south edge holds its clamps and its slices of the load-return
input register and of the load-store output register, 938 cells for each partition. The
512-bit buses thus run straight down from each partition to its own stretch of the
south edge, and the issue packet, the load-return tags and the reports run along the
strip.

Pins
~~~~

Every signal pin of the partition is on its south edge, on M5, 0.288 um deep. The
partition boundary table in *Elko-ORF microarchitecture* gives 153 + 32 x ``LANES``
inputs and 41 + 32 x ``LANES`` outputs, so 281 inputs and 169 outputs at ``LANES`` = 4,
450 pins in all. The supply pins are on M6. Pins are at least two M5 tracks (0.096 um)
apart, so the 450 pins need 43 um of the 90 um edge. Each lane's 32 bits of ``lr_data``
and ``lsu_data`` sit below that lane, interleaved in bit order, each chain's scan pins
below the stripe of flops that it serves, and the issue, control, clock and reset pins
in the middle. Pins whose places overlap are placed as one group, which gives three
groups:

.. list-table::
   :header-rows: 1

   * - x (um)
     - pins
     - contents
   * - 6.68 to 17.44
     - 66
     - lane 0 buses, chain 0
   * - 28.67 to 61.36
     - 318
     - lane 1 and lane 2 buses, chains 1 and 2, issue, control, clock and reset
   * - 72.59 to 83.34
     - 66
     - lane 3 buses, chain 3

The top has these ports:

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
   * - west
     - operations (``op_valid``, ``op_ready``, ``op_data``)
     - 98
   * - west
     - register port
     - 79
   * - west
     - power handshake
     - 3
   * - west
     - clocks and resets
     - 4
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 38
   * - south
     - load-store port
     - 526
   * - south
     - load-return port
     - 524

The 222 west pins sit on M4 every 0.192 um, from y = 7.60 to 50.41 um, centred on the
strip, since ``u_part0`` occupies the rest of the west edge. The 1,050 south pins sit on
M5 at least 0.096 um apart. Bits 128p to 128p+127 of ``lsu_data`` and ``lr_data`` stand
right below the partition pins that they serve, in four groups of 64 under partition p
between x = 100p + 6.7 um and 100p + 83.3 um, and the 26 control and tag pins of the two
ports sit at x = 18.78 to 21.18 um, near the west end. ``VDD``, ``VDD_GPU`` and ``VSS``
have their pins on M9.

The partitions route up to M6 and the top up to M7. SLVT cells are kept to at most
25% of the cells at each level.

Boundary budgets
~~~~~~~~~~~~~~~~

Every path across the partition boundary runs from a flip-flop on one side to a
flip-flop on the other, and the top adds the clamp gate on partition outputs. The
partition's constraints give the top's side of these paths as an input delay of 250 ps
and an output delay of 300 ps, measured from the mean arrival of the partition's clock.
An input leaves a top flip-flop (60 ps) and crosses the strip with repeaters (190 ps),
at most the die's 390 um. An output passes its clamp and the strip wire (240 ps) into a
top flip-flop that needs 60 ps of setup. The rest of the cycle is the partition's, less
the uncertainty and the 50 ps skew reserve explained under Clocks. The reserve is not in
the partition's constraints.

.. list-table::
   :header-rows: 1

   * - direction
     - top (ps)
     - skew reserve (ps)
     - uncertainty (ps)
     - partition (ps)
   * - top to partition (``iss_*``, ``lr_*``, ``lsu_pop``, ``rst_n``)
     - 250
     - 50
     - 27
     - 582
   * - partition to top (all outputs, through the clamps)
     - 300
     - 50
     - 27
     - 532

As built, the data buses are short, because each slice sits under its partition, but
several control wires are long. The issue registers are copied for each partition, yet
``iss_valid`` of ``u_part3`` comes from x = 152 um. The load-return tags come from
x = 54 um and the load-return valid from x = 143 um. The reports (``iss_credit``,
``disp_valid``, ``lr_credit``, ``idle``, ``lsu_valid``) are combined over the four
partitions in the top's control logic, up to 398 um away. The table gives, for each
group of partition pins, the longest distance between a pin and the top register behind
or ahead of it, and the top's side of the slowest path at SS. The paths were timed in the
layout tool on the routed top, with its parasitics, the partitions' views and the
functional constraints. For an input the top's side runs from the launching register's
clock pin to the partition pin, and for an output from the partition pin to the
capturing register's data pin, without its setup.

.. list-table::
   :header-rows: 1

   * - pins
     - distance (um)
     - top side (ps)
     - top's budget (ps)
     - worst slack (ps)
   * - ``iss_*`` other than ``iss_valid``
     - 97
     - 255
     - 250
     - +182.7
   * - ``iss_valid``
     - 203
     - 297
     - 250
     - +114.2
   * - ``lr_data``
     - 110
     - 279
     - 250
     - +347.0
   * - ``lr_tag``, ``lr_valid``
     - 346
     - 475
     - 250
     - +147.2
   * - ``lsu_pop``
     - 86
     - 231
     - 250
     - +130.1
   * - ``rst_n``
     - 317
     - 256
     - 250
     - +175.8
   * - ``lsu_data``, ``lsu_tag``, ``lsu_store``, ``lsu_last``
     - 106
     - 368
     - 240
     - +290.4
   * - ``disp_tag``, ``lr_done_tag``
     - 122
     - 224
     - 240
     - +413.2
   * - reports
     - 398
     - 519
     - 240
     - +70.6

Only ``lsu_pop`` and the tag outputs stay within the top's share. The long control wires
take up to 475 ps on the input side and 519 ps on the output side, and the load-store data
takes up to 368 ps through its clamp into the output stage. Every one of these paths
still passes, with at least +70.6 ps (``lsu_valid`` of ``u_part3`` into the load-store
output stage), because the partition's side of its port paths is far shorter than its
share. The flat run of both routed levels (``make flat-timing`` in release 1.1) finds
+44.2 ps of setup on the paths that cross the partitions' pins at SS.

The 250 and 300 ps of the partition's constraints therefore do not bound the top as
built. The boundary is held by the top's sign-off, which times the partitions through
their views, and by the flat run. A change inside the partition that lengthens one of its
port paths must be timed at the top as well, even when the partition alone still passes.

Power grid
----------

Each partition has M1 and M2 rails, vertical M5 straps across the whole partition and
horizontal M6 straps, with its supply pins on M6. The M5 straps join the rails, the
SRAMs' horizontal M4 supply stripes and M6, since rails and M6 both run east-west and
would otherwise never meet. The top has the same lower grid in the strip and adds M7
straps, which over the partitions land on the partitions' M6 pins. M8 and M9 carry both
rails, but each strap serves only one domain. Horizontal M8 straps stay either over the
strip or over the partition row, and vertical M9 straps are cut at the edge between the
partitions and the strip. The 30 um square in ``u_part3`` is kept free of M7 as well.

Bumps at a 50 um pitch over the partitions carry ``VDD_GPU`` and ``VSS``, and those over
the strip carry ``VDD`` and ``VSS``. The bump positions and their nets are listed in
*Elko-ORF integration notes*, and the top's IR check is fed from those positions. The
M7, M8 and M9 straps were sized from the drop at those positions, and their widths and
pitches are given in *Layout flow*, section Top power grid.

IR-drop split
~~~~~~~~~~~~~

The static drop may be at most 3% of each rail at 1.25 times the peak power. The drop
from a bump to a partition cell is the top's drop to the partition's M6 pins plus the
partition's own, so the 3% is shared between the levels. We give the top 2.25% and the
partition 0.75%, because the top's M8 and M9 carry each bump's current sideways for up
to 25 um while the partition's own grid is dense and short. Static drop scales with
current, and peak power is the sustained workload with every bank busy. We take the
logic at the workload's activity and every SRAM at no less than its stated power, which
is its power when accessed in every cycle (below), although the workload reads each bank
about one cycle in three. At that power the limits are therefore

   2.25% / 1.25 = 1.8% for the top and 0.75% / 1.25 = 0.6% for the partition,

or 12.6 mV and 4.2 mV of a 0.7 V rail. Signoff's IR check judges the drop at the
workload's power against these two figures.

SRAM power
~~~~~~~~~~

For IR the SRAMs count at 2.5 mW per ``fakeram_256x64``, 1.5 mW per ``fakeram7_256x32``
and 4 mW per ``fakeram7_64x256``, their power with every bank busy. Each macro's Liberty
charges 1.345 pJ on each clock edge, whatever the chip enable does, plus 0.129 mW of
leakage, so an SRAM clocked in every cycle draws

   2 x 1.345 pJ x 1.1 GHz + 0.129 mW = 3.09 mW,

and one behind its clock gate draws 0.129 mW plus 2.96 mW times its access rate. The
specification's limits therefore add to each SRAM, at every level's IR analysis, the power
that keeps it at its stated figure at any activity: a gated SRAM draws at least its
0.129 mW of leakage, so the allowance is the stated figure less the leakage, rounded up to
a tenth. The project's configurations add nothing of their own.

.. list-table::
   :header-rows: 1

   * - SRAM
     - accessed at the workload
     - power at the workload (mW)
     - added for IR by the limits (mW)
     - counted for IR at the workload (mW)
     - counted for IR with the clock stopped (mW)
   * - ``fakeram_256x64``, 8 in each partition
     - 17.0 to 17.5% of cycles
     - 0.651 to 0.672
     - 2.4
     - 3.05 to 3.07
     - 2.53
   * - ``fakeram7_256x32``, 2 in the top
     - 22.4%
     - 0.802 to 0.804
     - 1.4
     - 2.20
     - 1.53
   * - ``fakeram7_64x256``, 2 in the top
     - never
     - 0.129
     - 3.9
     - 4.03
     - 4.03

Activities and workload powers are those of runs part-signoff-11 and top-signoff-8. The
top's IR analysis counts each partition at its own sign-off's workload power plus the
8 x 2.4 mW of its bank SRAMs (20.689 + 19.2 = 39.889 mW in release 1.3, run
part-signoff-12), since the
partition's timing model carries no power. The power goals in the sign-off configurations
(``workload_power_mw``) subtract every allowance again, so that the 32 mW and 150 mW
targets are judged on the workload's own power: 8 x 2.4 mW a partition, and
4 x 8 x 2.4 + 2 x 3.9 + 2 x 1.4 mW for the block. Release 1.2.1 added allowances fitted
to the workload's access rates (1.9 and 0.75 mW), which held only at that activity
(*Elko-ORF design review*, G2); the limits' allowances hold at any activity and replace
them.

These rest on a typical-only model and are estimates. The logic's power comes from
signoff's power check on the activity of the sustained-workload run.

Scan chains
-----------

Every functional flip-flop is a scan flip-flop with a synchronous reset, and clock gates
take ``scan_en`` on their test pin. The block has 18 chains. Each partition stitches four
chains, one for each stripe of flip-flops of equal count across its width. In the top,
chains 0 to 15 start on the top's own ``clk`` flip-flops and then run through one
partition chain each (``scan_in[4p + k]`` reaches partition p's chain k). Chain 16 takes
the remaining ``clk`` flip-flops of the top and chain 17 every ``cfg_clk`` flip-flop. The
eight flip-flops of the four reset synchronizers stay off the chains.

A scan load takes as many shift cycles as the longest chain has flip-flops. Until release
1.1 the top's ``clk`` flip-flops formed one chain of 4,307, which set the load at 43 us at
100 MHz while the partition chains needed 17 us. We now share those flip-flops out. The
``clk`` side holds 4 x 6,861 partition flip-flops and 4,307 top flip-flops, 31,751 in all,
or 1,867.7 a chain over 17 chains. So chains 0 to 15 get 151 to 153 top flip-flops
ahead of their partition chain, and chain 16 keeps 1,868. Each share is taken from the
flip-flops nearest the partition pin that its chain enters, in the strip right below
that partition, so that the wire into the partition stays short. Each partition scan
input passes an AND gate with ``scan_en`` in the top, so that it is 0 outside shift,
and the share drives that gate. The figures below come
from run top-scan-1 (the stitching's log, the floorplan check and the scan-shift run on
the routed netlists).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - top-scan-1
   * - chains 0 to 15
     - 1,715 or 1,716 (partition only)
     - 1,867 or 1,868 (151 to 153 top, then 1,715 or 1,716)
   * - chain 16, ``clk``
     - 4,307
     - 1,868
   * - chain 17, ``cfg_clk``
     - 81
     - 81
   * - shift cycles a scan load
     - 4,307
     - 1,868
   * - scan load at 100 MHz
     - 43.1 us
     - 18.7 us

The floorplan check bounds each top chain at 2,000 flip-flops (``scan_max_length``), the
balanced length plus about 7%, so that a change which unbalances the chains fails there
before it lengthens the shift. The partitions keep their own bound of 4,000.

``scan_en`` is timed in the shift mode of both levels, from its pin to every scan enable
and every clock gate's test pin, so that its fall before the capture edge is checked at
the shift clock. The tester may move it up to 4 ns into the 10 ns cycle, which leaves
6 ns for the buffers of both levels. The top gives it that budget on ``clk``, and the 81
``cfg_clk`` flip-flops and their gates, which take it across clocks, must see it within
the shift cycle (a maximum delay of 10 ns from the pin).
The partition's budget is 5 ns, the top's 4 ns and up to 1 ns through the top's buffers
(851 ps to ``u_part2`` at SS). The layout flow buffers the net at both levels with its
slew and fanout repair: 416 buffers and inverters for the 7,958 test pins of a
partition, 220 in the top for its 4,613 test pins and the four partition pins.
