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
flops' SI and QN pins and any buffers or inverters to ``scan_out[i]``. In the top, the
walk continues through the partition's own chains, so chain 4p+k of the top carries
partition p's chain k.

The simulation copy of each netlist differs from the layout's in two ways:

- LVT and SLVT cells are named by their RVT twins, because the kit ships Verilog
  for RVT only. The function is the same.
- Every flop gets a 1 ps clock-to-output delay through a thin wrapper around the kit's
  model (tests/netlist/flops.v). Without it, the zero-delay flops race through the
  clock tree buffers and the partition clock gates. A flop on a deeper branch then takes
  its neighbour's new value, and a chain looks shorter than it is.

Results
-------

Run on the top's placed database (repair) and the partition's repair database. The
partition's route database predates its current repair run and an RTL change to the
load-store queue, so its netlist does not match the current top and was not used.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``scan-shift``
     - 36 passed, 0 failed
     - 5 s
   * - ``reset-x``
     - 8 passed, 0 failed
     - 4 s
   * - ``power-cycle``
     - 4 passed, 6 failed
     - 3 s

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
held for 16 edges, and the forced unknowns reach the clamp inputs in every sample of
OFF. The requirement that no top output is unknown is not met. Two outputs fail it:

.. list-table::
   :header-rows: 1

   * - output
     - unknown in
     - cause
   * - ``scan_out[17]``
     - every state
     - the last flop of the ``cfg_clk`` chain holds data that no reset clears
   * - ``scan_out[15:0]``
     - the first ON
     - the last flops of the partition chains are not reset either, and hold data only
       after the first operations. While the clamps are closed they read 0
   * - ``lsu_data``
     - ON, DRAIN, ON again, while ``lsu_valid`` is 0
     - the partitions' load-store queue data is not reset, and the top's output stage
       loads the partitions' head into its own head register in every idle cycle

The forced partition outputs themselves never reach a top output. Every unknown above
has the same cause in the first ON as after RESTORE. Fixing them is for the RTL and the
scan stitching (for example, a reset flop at the end of each chain, or a head register
that loads only a valid beat).

Faults seen
-----------

Each check was seen to fail once on a deliberately bad input in a scratch copy of the
testbench or the chain file:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - clamp enable of ``u_part0`` forced open five cycles into OFF
     - OFF and RESTORE also show ``lsu_data``, ``lsu_tag``, ``lsu_store``,
       ``lsu_last`` and ``scan_out[3]`` unknown
   * - no forcing, clamp enable of ``u_part1`` forced open for all of OFF, and the
       partition reset released after 8 edges of RESTORE
     - no forced unknowns at the clamp inputs, ``pwr_ack`` rises with clamps 0010, and
       the clamps open after 9 reset edges
   * - ``pwr_req`` kept at 1
     - no RESTORE and no second ON, so ``pwr_ack`` stays high
   * - chain 16 expected at 4,302 flops, chain 17 marked as not inverting
     - chain 16 shifts 4,303 flops against 4,302, and every bit of chain 17 is wrong
   * - ``pwr_rail_good`` left unknown after the resets
     - ``op_ready``, ``lr_ready``, ``lsu_valid``, ``lsu_store`` and ``lsu_last`` are
       unknown from 45.5 ns on

Limits
------

The netlists carry no delays, so these runs check function and unknowns only. Timing
is for the sign-off command. The SRAM models read unknown data on an idle edge, which is
stricter than the macros. The testbenches use the kit's primitive tables, which
Verilator cannot read, so they run in the four-state simulator alone.
