flat-attempts: three attempts at the flat setup margin of release 1.3
=====================================================================

Release 1.3's flat timing at SS is +19.0 ps against the +20 ps setup margin (run record
release-1.3), on the top's own paths from ``op_data`` into the uniform SRAMs. This record
gives three attempts to close it, each on a scratch clone of 1b5885f whose build folder
started as a copy of a clean build of that commit (release 1.3's layouts, which the
commit does not change). None of them landed: release 1.3's flow and layouts stay as
they are, and the miss stays in ``signoff/pending`` under the keys
``elko_orf.flat.setup.func.SS``, ``elko_orf.flat.setup.lanes_off.SS`` and
``elko_orf.flat.setup.func.SS-FF``, at +19.0 ps.

The path
--------

Read from ``make flat-timing`` on the release 1.3 layouts (``func`` at SS and FF) and from
the top's ECO sign-off of release 1.3.1 (``build/signoff/elko_orf_g7/timing/func/SS``),
whose top layout is release 1.3's:

.. list-table::
   :header-rows: 1

   * - item
     - flat run
     - sign-off
   * - ``op_data[35]`` into ``u_ureg.g_bank[0]``'s ``addr_in[2]``, setup at SS
     - +19.02 ps
     - +23.97 ps
   * - port reference (a register of the output stage) at SS, late
     - 546.3 ps
     - 546.0 ps
   * - data arrival at the SRAM pin
     - 1,284.6 ps
     - 1,281.4 ps
   * - data required time
     - 1,303.6 ps
     - 1,305.4 ps
   * - hold of the same port into bank 1's ``addr_in[2]`` at FF
     - +15.6 ps
     - \-

The path is the port delay (410 ps), five hold buffers of the top's repair on the port
itself (BUFx2, 143 ps at SS), the port's input buffer and the sequencer's decode of the
uniform register index (four gates, 158 ps), into an SRAM with 50 ps of setup and 50 ps
of hold. The flat run reads the flow's own parasitics, and sign-off its own extraction,
which makes each cell and wire of the path a little faster and accounts for the 5 ps
between the two. The port delays count from a port register's clock arrival, and the
timer gives the clock path that this register shares with the SRAM's clock (about
440 ps up to ``clkbuf_leaf_1_clk``) no reconvergence credit, so the 5% derates open a
window of about 75 ps against setup at SS and 32 ps against hold at FF. The same decode
carries the hold of the SRAM pins from a port delay of 0 at FF, so a hold buffer
that leaves the path frees about 28 ps of setup at SS and costs about 11 ps of hold at
FF, which most of these pins do not have to spare.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - flow, extracted: setup SS, hold FF
     - flat: setup SS, hold FF
   * - release 1.3
     - \-
     - +20.6, +12.2 ps
     - +19.0, +12.3 ps
   * - 1. pins padded first
     - the tree stage pads the uniform SRAMs' input pins to 30 ps of hold, not 10, before
       the repair, so that the repair finds no SRAM pin short and leaves the ports
       alone (79 pads in place of 23)
     - +18.7, +12.4 ps
     - +17.7, +12.4 ps
   * - 2. hold repair kept off long paths
     - attempt 1, and the hold repair at the tree and at global route keeps 40 ps of
       setup on the paths that it pads (``-setup_margin``)
     - +19.2, +6.5 ps
     - +18.1, +7.1 ps
   * - 3. hold buffers taken out by an ECO
     - an edit script in the top's ECO stage on the routed database: the 73 hold buffers
       on paths under 30 ps of setup at SS are removed, and hold is repaired again with
       30 ps of setup kept (412 cells added, 12 resized, 73 removed, 732 nets routed
       again, router and antenna clean)
     - +14.0, +2.7 ps (the ECO stage's own timing, +13.3 ps before)
     - +19.8, -1.8 ps (one endpoint)

In attempt 1 the ports lost their hold buffers, but the repair after the tree then put
them inside the decode (``op_data[20]`` into bank 1's ``addr_in[2]`` through three hold
buffers among nine gates, +17.7 ps). In attempt 2 the repair left some hold misses that
only buffers on the long paths could mend, and the routed repair mended them to +6.5 ps
of hold alone, under the +8 ps margin. In attempt 3 the hold repair with 30 ps of setup
kept could not restore hold where the removed buffers had been, so hold fell below zero
while setup rose by 0.8 ps.

The flat run of attempt 3 needed the top's ECO stage to count as a stage with a clock
tree: until this record, ``TREE_STAGES`` in ``scripts/checks.mk`` left out ``eco``, and a
flat run with ``TOP_STAGE=eco`` timed the top with ideal clocks (setup -119.0 ps). It
now lists it.

Cause and what would close it
-----------------------------

The decode of the uniform register index sits between a port with a 410 ps budget and
an SRAM pin that needs 50 ps of hold from a port delay of 0, so the same gates have to be
slow at FF and fast at SS. Moving hold buffers only trades one margin for the other. A
change that would close it is structural and needs a new layout of the top: decode the
index from ``op_data`` into a register ahead of the SRAM address, which changes the
uniform read's timing, or give the uniform SRAMs a clock tree leaf of their own next to
the port registers, so that the derated clock paths share more of their length.
Neither fits release 1.3, whose layouts rebuild unchanged, or release 1.3.1, which
changes the partition alone.
