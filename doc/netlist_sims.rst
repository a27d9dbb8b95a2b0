Netlist simulations
===================

Three short four-state simulations run the layout netlists of both levels together:
the top's netlist with the partition's netlist in each of ``u_part0`` to ``u_part3``,
the kit's cell models and the SRAM models. Every flop starts unknown. They stand beside
the sign-off command, which runs none of them.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``make power-cycle``
     - ON, DRAIN, OFF, RESTORE and back to ON, with every partition output forced
       unknown from the clamps' closing until the partition reset ends. No top output
       is unknown after the first reset, the clamps are closed when ``pwr_ack`` rises,
       every clamp gate reads 0 at each falling clock edge from the clamps' closing to
       their opening, and they open only after the reset of each partition has been
       held for exactly 16 of its clock edges. No SRAM of a partition may see a clock
       edge while that partition's reset is held (``+sram_reset_check``, the default of
       ``POWER_CYCLE_ARGS``)
   * - ``make scan-shift``
     - all 18 chains at 100 MHz with ``scan_mode`` and ``scan_en`` at 1. Each chain's
       length and inversion are traced in the layout database, and the simulation
       measures the length and checks every bit that comes out
   * - ``make reset-x``
     - all inputs unknown, then ``rst_n`` and ``cfg_rst_n`` asserted with the control
       inputs idle and the data inputs left unknown. ``op_ready``, ``lr_ready``,
       ``lsu_valid``, ``lsu_store``, ``lsu_last``, ``cfg_ack`` and ``pwr_ack`` must be
       0 or 1 from 10 ns after the resets fall, through RESTORE and into ON

Each run prints one line for each check and ends with ``N passed, M failed``. It exits
non-zero if a check fails or the simulation ends without its tally.

Netlists
--------

Each level's netlist is written from its newest database among the repair, cts, route
and final stages, so the same targets run on the final netlists once both levels are
routed. ``NETLIST_STAGE=final`` (or ``NETLIST_STAGE_elko_orf``, ``NETLIST_STAGE_orf_part``)
names the stage instead. The targets never start the layout flow. They only rewrite a
netlist when its database has changed. Output goes to ``build/netlist/``.

The same step walks every scan chain in the database, from ``scan_in[i]`` through the
flops' SI and QN pins and any buffers, inverters and AND gates to ``scan_out[i]``. In the
top, chain 4p+k runs through its share of the top's flops to partition p's ``scan_in[k]``
pin, and the walk adds that partition's chain k, from the partition's own trace, and
goes on from its ``scan_out[k]`` pin. The AND gates are the clamps and the top's scan
output gates, which pass a chain while ``scan_mode`` is 1.

The top's step also lists the clamp gates for the power-cycle testbench
(``build/netlist/elko_orf_clamps.svh``). It follows every output pin of each partition
through buffers to the AND gates behind it, and lists any other load, or a top port, as
unclamped. Synthesis keeps the 676 clamps under their RTL names, but the layout's timing
repair rebuilt five of them as cells of its own name, three in the repair stage and two
in the clock tree stage: ``lsu_valid`` of ``u_part0`` and ``u_part3``, ``scan_out[3]``
of ``u_part1`` and ``u_part3``, and ``scan_out[2]`` of ``u_part1`` (``remap2703``,
``remap4241`` and ``remap4095`` to ``remap4097`` in release 1.2). The walk finds them by
their connections, so the list held 676 gates even then. Since release 1.2.1 the top's
final stage gives such gates their RTL names back, because the UPF names every clamp
(*Layout flow*, section Top back end).

The simulation copy of each netlist differs from the layout's in two ways:

- LVT and SLVT cells are named by their RVT twins, because the kit ships Verilog
  for RVT only. The function is the same.
- Every flop gets a 1 ps clock-to-output delay through a thin wrapper around the kit's
  model (tests/netlist/flops.v). Without it, the zero-delay flops race through the
  clock tree buffers and the partition clock gates. A flop on a deeper branch then takes
  its neighbour's new value, and a chain looks shorter than it is.

Results
-------

The counts below are those of release 1.1, on the final databases of the current
layouts (runs part-signoff-8 and top-signoff-5). The times are those of the first run on
final databases, the layouts of runs part-signoff-4 and top-signoff-2 (commit 69c7161),
which gave the same counts. The same three runs had also passed on the placed databases
before the back end.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``scan-shift``
     - 36 passed, 0 failed
     - 4 s
   * - ``reset-x``
     - 8 passed, 0 failed
     - 3 s
   * - ``power-cycle``
     - 10 passed, 0 failed
     - 4 s

The scan-shift run was repeated on the balanced chains of run top-scan-1, on the final
databases of both levels, with 36 passed, 0 failed in 4 s. The chains that it measured
agree with the database and with the flow's log. Each of chains 0 to 15 holds 151 to 153
of the top's flops and then a partition chain of 1,715 or 1,716.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 0, 3, 6, 10, 13
     - 1,867
     - inverted
   * - 1, 2, 4, 5, 7, 8, 9, 11, 12, 14, 15, 16
     - 1,868
     - not inverted
   * - 17 (``cfg_clk`` flops)
     - 81
     - inverted

In the power cycle, the clamps close before ``pwr_ack`` rises, the partition reset is
held for 16 edges, the forced unknowns reach the clamp inputs in every sample of OFF,
and no top output is unknown in any state after the first reset.

Clamp gates and the reset count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The power-cycle run used to read the clamps only through the enables of the first gate
of each partition, and a single gate tied open at bit 164 of ``u_part1``
(``iss_credit``) passed all ten checks, since the top's outputs hide a single open bit.
The testbench now reads the output of every clamp gate from the list above at each
falling clock edge while the clamps are closed, in the first reset, OFF and RESTORE. One
gate that is not 0 in any sample fails the check, and so does an unclamped output or a
run with no sample in OFF or RESTORE.

A partition reset released one cycle early also passed, with 16 held edges counted as
before. We made it again by connecting the partitions' ``rst_n`` to the D pin of the
power controller's reset flop, so that the reset falls and rises one cycle early. The
reset then already fell in the last cycle of DRAIN, and the partition clock edge that
enters OFF, which the clock gate still passes, saw it low. The count only started again
at an edge with the reset high, so it ran on through OFF, where the clock stops, and
that edge made up for the one missing in RESTORE (15 + 1). The count now starts again when the clamps close. It is taken for each
partition's own ``clk`` and ``rst_n`` pins, since each partition has its own reset
buffers, and must be exactly 16 at both releases, because *Elko-ORF interface*, section
Power handshake, holds the partition reset for 16 cycles of RESTORE. The old check asked
for at least 16, so a late release passed as well.

The figures below are from the final databases of the current layouts (the top of run
mixed-corners-1), with the testbench before and after the change on the same netlists.

.. list-table::
   :header-rows: 1

   * - netlist
     - before
     - after
   * - clean
     - 10 passed, 0 failed
     - 11 passed, 0 failed, in 4 s. Reset counts 16, 16, 16, 16, and 676 gates on 676
       partition outputs in 95 samples (48 in OFF, 16 in RESTORE)
   * - clamp gate of ``u_part1`` bit 164 tied open
     - 10 passed, 0 failed
     - ``FAIL clamp gates at 0 while closed: 676 gates on 676 partition outputs, 95
       samples (48 in OFF, 16 in RESTORE), 1 not at 0 (u_part1.iss_credit at
       g_part[1].u_clamp.g_bit[164].u_gate)``
   * - every partition reset from the D pin (one cycle early)
     - 10 passed, 0 failed, 16 edges
     - ``FAIL clamps opened after the partition resets, held 15, 15, 15, 15 partition
       clock edges in RESTORE (16 required)``
   * - ``u_part1`` reset from the D pin
     - 10 passed, 0 failed, 16 edges at ``u_part0``, the only partition read
     - ``FAIL ... held 16, 15, 16, 16 ...``
   * - every partition reset one cycle late
     - 10 passed, 0 failed, 17 edges
     - ``FAIL ... held 17, 17, 17, 17 ...``

The run time stayed at 3 to 4 s.

Partition state lost with the rail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A real power cycle leaves the partitions' flops at random values, and the second RESTORE
starts from them (*Elko-ORF design review*, finding E3). The wrappers of the kit's flops
in ``tests/netlist/flops.v`` therefore lose their state when the power-cycle testbench
takes ``pwr_rail_good`` low: each flop inside a partition (``u_part0`` to ``u_part3`` in
its instance path) reads a value drawn at random from the simulation's seed, from then
until its next active clock edge, or for a reset synchronizer stage its reset. The top's
flops keep their state, as the top's rail stays up. The other benches never take the rail
down. A check counts the partition flops at a drawn value when the rail comes back and
fails if there are none, so a wrapper that stopped losing state would be seen.
``make netlist-sims`` runs the power cycle at seeds 1 and 2.

On release 1.3's netlists all 27,804 partition flops lost their state in each run. With
``+sram_reset_check``, the SRAM clock edges under a held partition reset were:

.. list-table::
   :header-rows: 1

   * - seed
     - release 1.3's partition
     - release 1.3.1's partition, with change G7
   * - 1, 3, 5
     - 32 in the first RESTORE, none in the second
     - none
   * - 2, 4
     - 32 in the first RESTORE, 8 in the second
     - none

At seeds 2 and 4 the drawn values opened clock gates inside the partitions (1,876 flops
were still at their drawn values at the end of the run, against 11,236 at the other
seeds), and the drawn bank enables clocked eight SRAMs at the first edge of the second
RESTORE: the case of change G7, which is why ``make netlist-sims`` adds seed 2. These
figures come from a scratch copy of the project at fb33c63 with this testbench, on the
layouts of the release 1.3.1 record.

Unknown outputs and their fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first power-cycle run failed on unknowns that came from the design itself, not from
the forced partition outputs:

.. list-table::
   :header-rows: 1

   * - output
     - unknown in
     - cause
   * - ``scan_out[17]``
     - every state
     - the last flop of the ``cfg_clk`` chain drove the port, and no reset clears it
   * - ``scan_out[15:0]``
     - the first ON
     - the last flops of the partition chains are not reset either, and the open clamps
       passed them to the ports
   * - ``lsu_data``
     - ON, DRAIN, ON again, while ``lsu_valid`` is 0
     - the partitions' load-store queue data is not reset, and the top's output stage
       copied the partitions' head into its own head register in every idle cycle

We fixed both at the cause. Every ``scan_out`` bit now leaves through a kit AND gate with
``scan_mode`` (``orf_scan_gate``), so the ports read 0 in functional operation. The flow
stitches the last flop of chains 16 and 17 to the data pin of that gate, which it finds
under the wrapper's instance name, instead of driving the port through a buffer. The
output stage writes its head only with a valid beat, and reset clears the head, so
``lsu_data``, ``lsu_tag``, ``lsu_store`` and ``lsu_last`` read 0 until the first beat and
hold the last beat after it. ``lsu_ready`` still only selects between two values that are
ready before it arrives.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``power-cycle``
     - 4 passed, 6 failed
     - 10 passed, 0 failed
   * - top placed WNS, TNS (ps)
     - +8.9, 0
     - +77.9, 0
   * - worst ``lsu_ready`` path to the head (ps)
     - +8.9
     - +80.5
   * - top placed cell area (um2)
     - 3,191
     - 3,165

Synthesis also came out differently (17,370 cells against 17,967), and we did not
separate its share of the gain from that of these changes. The worst placed path is now
in the scoreboard's row select (``op_data[7]`` to ``head_row[44]``).

Faults seen
-----------

Each check was seen to fail once on a deliberately bad input in a scratch copy of the
testbench, a netlist, a database or the chain file. The first row no longer failed
after the fix of the unknown outputs, and fails again with the clamp gate check:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - clamp enable of ``u_part0`` forced open five cycles into OFF
     - before the fix, OFF and RESTORE also showed ``lsu_data``, ``lsu_tag``,
       ``lsu_store``, ``lsu_last`` and ``scan_out[3]`` unknown. After it, the clamp's
       outputs were unknown in 59 samples but no top output was. Now ``FAIL clamp gates
       at 0 while closed: ... 169 not at 0``, every clamp of ``u_part0``
   * - no forcing, clamp enable of ``u_part1`` forced open for all of OFF, and the
       partition reset released after 8 edges of RESTORE
     - no forced unknowns at the clamp inputs, ``pwr_ack`` rises with clamps 0010, and
       the clamps open after 9 reset edges
   * - ``pwr_req`` kept at 1
     - no RESTORE and no second ON, so ``pwr_ack`` stays high
   * - chain 16 expected at 4,302 flops, chain 17 marked as not inverting
     - chain 16 shifts 4,303 flops against 4,302, and every bit of chain 17 is wrong
   * - bit 164 of ``u_part1``'s clamps with pin B tied to 1
       (``netlist_fault.py tie``)
     - ``FAIL clamp gates at 0 while closed: ... 1 not at 0 (u_part1.iss_credit at
       g_part[1].u_clamp.g_bit[164].u_gate)``
   * - the clamp gate of ``u_part2`` bit 7 made a NAND2 in the top's database, before
       the netlist step
     - ``FAIL clamp gates at 0 while closed: 675 gates on 676 partition outputs ...,
       unclamped: u_part2.lr_done_tag[6] (NAND2x1_ASAP7_75t_R
       g_part[2].u_clamp.g_bit[7].u_gate)``
   * - ``rst_n`` of ``u_part1``, or of every partition, moved to the D pin of the flop
       ``u_pwr.part_rst_n`` (``netlist_fault.py connect``). For a late release, a flop
       added after it by hand
     - ``FAIL clamps opened after the partition resets, held 16, 15, 16, 16 partition
       clock edges in RESTORE (16 required)``, and 15 or 17 at every partition
   * - ``pwr_rail_good`` left unknown after the resets
     - ``op_ready`` and ``lr_ready`` are unknown from 45.5 ns on, and ``lsu_valid``,
       ``lsu_store`` and ``lsu_last`` from 46.4 ns

Planted faults
--------------

The sign-off configuration of each level keeps faults for our own checks, so that each
check is seen to fail again on every whole sign-off run. The sign-off copies the project
and its build to a scratch folder, damages a built file that the check reads, and then
requires the check's command to pass on the clean copy and to fail on the damaged one
with the given FAIL line. Netlists are damaged by ``tests/faults/netlist_fault.py`` and
the placed databases by the two scripts in ``tests/faults/``, which
``tests/faults/faults.mk`` runs in the layout tool. The partition's configuration keeps
only the faults of its own floorplan and scan check. Every other check reads the top's
netlists too, so its faults stand in the top's configuration, the partition's among
them, and the partition's sign-off never waits for the top.

The commands give make ``-o`` for every netlist or database that they read, so that
make in the copy never writes a netlist again or starts a layout stage, and a fault
cannot be undone by a rebuild. The flat-timing commands also give ``-B``, which runs the
session on the clean copy instead of reusing its old log. Each of them times one mode
and corner pair in about 15 s, where the whole targets took 73 s and 98 s.

.. list-table::
   :header-rows: 1

   * - level, fault
     - command
     - what is broken
     - FAIL line seen
   * - orf_part, ``part_scan_unstitched``
     - ``make orf_part-check``
     - SI of ``u_lsu_queue.head_valid`` disconnected in the placed database
     - ``FAIL  scan_chains: lengths 1645, 1645, 363, 1646 ... broken: 2``
   * - orf_part, ``part_sram_turned``
     - ``make orf_part-check``
     - the SRAM ``g_bank[1].g_sram[1]`` of the east column turned from R0 to MY in the
       placed database, so its pins face the die edge
     - ``FAIL  macro_orientation: 8 macros, 1 not fixed or facing outward``
   * - elko_orf, ``part_scan_enable_tied``
     - ``make scan-shift``
     - SE of the flop ``u_lsu_queue.head_valid`` tied to 0 in the partition's
       simulation netlist, so it loads its data pin while the chain shifts. The chain
       trace in the database cannot see this, because SI and QN are still stitched
     - ``FAIL chain 1: 1293 flops shifted, 1868 expected``, and the same in chains 5, 9
       and 13 (run top-scan-1)
   * - elko_orf, ``part_slow_output``
     - ``make flat-timing``, func at SS
     - the partition's output buffer on ``lsu_valid`` and the cell that drives its
       input (found through pin A, so that no layout net name is needed) made HB4xp67
       delay cells in the netlist that the flat session reads. With the routed
       repair's larger margins one delay cell alone no longer failed the path
     - ``FAIL elko_orf.flat.setup.func.SS worst -247.7 ps, TNS -172642.6 ps, 1054
       failing endpoints`` (run top-signoff-5)
   * - elko_orf, ``part_lvt_as_slvt``
     - ``make check-vt``
     - every LVT cell of the partition named by its SLVT twin, as a repair that tried
       SLVT first would leave it
     - ``FAIL orf_part.slvt.level SLVT 17,093 of 43,938 cells, 38.9%``
   * - elko_orf, ``part_register_gate_test_pin_tied``
     - ``make scan-shift``
     - the test pin of one clock gate that synthesis put in front of partition
       registers (``clockgate$_100``) tied to 0, as if layout had not connected it to
       ``scan_en``
     - ``FAIL chain 2: 0 flops shifted, 1868 expected``, the first failure printed,
       by hand on the gated build before release 1.2. The flops behind that gate do
       not shift, so the chain never turns known at ``scan_out``
   * - elko_orf, ``top_clock_gate_test_enable``
     - ``make scan-shift``
     - the test enable of ``u_part2``'s clock gate tied to 0, so during shift the
       partition's clock is gated by the power controller's enable flop, which holds
       shifted data
     - ``FAIL chain 8: 0 flops shifted, 1868 expected``, and chains 9 to 11 (run
       top-scan-1). The partition's flops never leave their unknown start, so its
       chains never turn known at ``scan_out``
   * - elko_orf, ``top_lsu_store_reset``
     - ``make reset-x``
     - the head entry's bit behind ``lsu_store`` (``u_lsu.entry[0][522]``) keeps its
       own value while ``rst_n`` is low, as it would without its reset term
     - ``FAIL lsu_store: 120 samples from 10010 ps after the resets fell, 21 unknown``
   * - elko_orf, ``top_scan_out_gate_open``
     - ``make power-cycle``
     - the ``scan_mode`` pin of the ``scan_out[5]`` gate tied to 1, so partition 1's
       chain tail reaches the port in functional operation
     - ``FAIL ON: 16 samples, 11 with an unknown output (scan_out[5])``
   * - elko_orf, ``top_clamp_open``
     - ``make power-cycle``
     - the clamp enable of ``u_part1`` driven by a tie-high cell
     - ``FAIL clamps closed before pwr_ack rose`` (see below)
   * - elko_orf, ``top_clamp_gate_open``
     - ``make power-cycle``
     - pin B of ``u_part1``'s clamp gate at bit 164 (``iss_credit``) tied to 1
     - ``FAIL clamp gates at 0 while closed``
   * - elko_orf, ``top_partition_reset_early``
     - ``make power-cycle``
     - ``u_part1``'s reset pin connected to the D pin of the power controller's
       partition reset flop, one cycle ahead of its output
     - ``held 16, 15, 16, 16 partition clock edges``
   * - elko_orf, ``top_hold_buffers_removed``
     - ``make flat-mixed``, func with the top at FF and the partitions at SS
     - the top's 945 hold buffers in front of the partition pins bypassed in the
       netlist that the flat session reads
     - ``FAIL elko_orf.flat.hold.func.FF-SS worst -88.5 ps, TNS -539.3 ps, 60 failing
       endpoints``
   * - elko_orf, ``top_partition_moved``
     - ``make elko_orf-check``
     - ``u_part1`` moved 8 um west in the placed database
     - ``FAIL  channels: 3 channels 1.984, 18.032, 9.984 um wide (at most 12.0)``

The partition's scan-shift fault expects only ``FAIL chain``, because the chain that
holds the flop follows placement.

The power-cycle testbench bounds its waits for the first ON phase and for ``pwr_ack``
at 400 cycles, as it does the later phases, so that the clamp fault ends in the checks
(``FAIL clamps closed before pwr_ack rose``, 3 passed and 7 failed) instead of hanging.
Its command keeps a 60 s limit all the same.

The sign-off runs every command once on the clean copy and once on each fault's copy,
side by side. The faults check took 4 s at the partition and 48 s at the top. No layout
stage or netlist was rebuilt in any copy.

Limits
------

The netlists carry no delays, so these runs check function and unknowns only. Timing
is for the sign-off command. The SRAM models read unknown data on an idle edge, which is
stricter than the macros. The testbenches use the kit's primitive tables, which
Verilator cannot read, so they run in the four-state simulator alone.

A single clamp left open in OFF does not show at the top outputs. The top combines the
four partitions' valid bits with an AND, the output stage takes only valid beats, and
``scan_out`` is 0 outside scan mode. Only the clamp gate check sees it. Its list comes
from the layout database, so a load moved around a clamp in the simulation netlist alone
is not seen. The check samples while the enables at the first gate of all four partitions
are 0. The edges of that window are checked only against ``pwr_ack`` and the partition
reset, not cycle by cycle against the controller's state.

The held edges are counted by the testbench at each partition clock edge. A reset that
changed in the same time step as that edge would be counted by the order of events. In
these netlists the reset comes from a flop with the 1 ps delay, so it never does.
``scan_mode``, which holds the clamps open, is not simulated in the power cycle.
