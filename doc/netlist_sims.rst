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
       and they open only after the partition reset has been held for 16 partition
       clock edges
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
top, the walk continues through the partition's own chains, so chain 4p+k of the top
carries partition p's chain k. The AND gates are the clamps and the top's scan output
gates, which pass a chain while ``scan_mode`` is 1.

The simulation copy of each netlist differs from the layout's in two ways:

- LVT and SLVT cells are named by their RVT twins, because the kit ships Verilog
  for RVT only. The function is the same.
- Every flop gets a 1 ps clock-to-output delay through a thin wrapper around the kit's
  model (tests/netlist/flops.v). Without it, the zero-delay flops race through the
  clock tree buffers and the partition clock gates. A flop on a deeper branch then takes
  its neighbour's new value, and a chain looks shorter than it is.

Results
-------

Run on the final databases of both levels, the layouts that signed off in runs
part-signoff-4 and top-signoff-2 (commit 69c7161). The same three runs passed on the
placed databases before the back end, with the same chains.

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

The measured chains agree with the database and with the flow's log:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 4p, 4p+1, 4p+2 (partition chains 0 to 2)
     - 1,645
     - inverted
   * - 4p+3 (partition chain 3)
     - 1,646
     - not inverted
   * - 16 (``clk`` flops of the top)
     - 4,303
     - inverted
   * - 17 (``cfg_clk`` flops)
     - 81
     - inverted

In the power cycle, the clamps close before ``pwr_ack`` rises, the partition reset is
held for 16 edges, the forced unknowns reach the clamp inputs in every sample of OFF,
and no top output is unknown in any state after the first reset.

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

We fixed both at the cause. Every ``scan_out`` bit now leaves through a kit AND gate
with ``scan_mode`` (``orf_scan_gate``), so the ports read 0 in functional operation. The
flow stitches the last flop of chains 16 and 17 to the data pin of that gate, which it
finds under the wrapper's instance name, instead of driving the port through a buffer.
The output stage writes its head and spare entries only with a valid beat, and reset
clears both, so ``lsu_data``, ``lsu_tag``, ``lsu_store`` and ``lsu_last`` read 0 until
the first beat and hold the last beat after it. ``lsu_ready`` still only selects between
two values that are ready before it arrives.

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
testbench or the chain file. The first row no longer fails since the fix above:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - clamp enable of ``u_part0`` forced open five cycles into OFF
     - before the fix, OFF and RESTORE also showed ``lsu_data``, ``lsu_tag``,
       ``lsu_store``, ``lsu_last`` and ``scan_out[3]`` unknown. Now the clamp's outputs
       are unknown in 59 samples but no top output is, so this check no longer sees a
       single open clamp (see Limits)
   * - no forcing, clamp enable of ``u_part1`` forced open for all of OFF, and the
       partition reset released after 8 edges of RESTORE
     - no forced unknowns at the clamp inputs, ``pwr_ack`` rises with clamps 0010, and
       the clamps open after 9 reset edges
   * - ``pwr_req`` kept at 1
     - no RESTORE and no second ON, so ``pwr_ack`` stays high
   * - chain 16 expected at 4,302 flops, chain 17 marked as not inverting
     - chain 16 shifts 4,303 flops against 4,302, and every bit of chain 17 is wrong
   * - ``pwr_rail_good`` left unknown after the resets
     - ``op_ready`` and ``lr_ready`` are unknown from 45.5 ns on, and ``lsu_valid``,
       ``lsu_store`` and ``lsu_last`` from 46.4 ns

Limits
------

The netlists carry no delays, so these runs check function and unknowns only. Timing
is for the sign-off command. The SRAM models read unknown data on an idle edge, which is
stricter than the macros. The testbenches use the kit's primitive tables, which
Verilator cannot read, so they run in the four-state simulator alone.

A single clamp left open in OFF no longer shows at the top outputs. The top combines the
four partitions' valid bits with an AND, the output stage takes only valid beats and is
cleared in OFF, and ``scan_out`` is 0 outside scan mode. The clamps themselves are
checked only through their enables, at the first gate of each partition.
