store-beats: a store's first beat one edge late in release 1.4, and its mend
===========================================================================

Release 1.4 kept a store whole across a rail loss by offering a store's address beat
only once its data beat was in the top's load-store output stage too. The data beat
enters the stage one edge after the address beat, so every store's first beat, and
every beat queued behind a store, reached the load-store port one edge later than
*Elko-ORF interface*, section Latency, had stated up to release 1.3.1, at all times and
not only around a rail loss.

The mend (commit 5473c80) rests on two facts of the RTL. A partition queue takes a
store's two beats at one edge, so the data beat is at the queue heads from the edge
after its address beat left them, and the stage's room flop is 1 whenever its head is
an address beat with nothing behind it. The partition outputs still reach the stage at
the edge that enters OFF (*Elko-ORF integration notes*, section Power handshake with the
PMIC). So the stage now offers an address beat at its head unless the power
controller's next state is OFF (``rail_off_next``, the top's ``flush``), and its data
beat follows at the next edge. A lone address beat that enters at the edge into OFF is
never offered and is dropped in OFF, as in release 1.4. An RTL assertion checks that an
offered address beat alone in the stage gets its data beat at the next edge; it held in
every run below.

Test
----

The ``power`` run's new case ``store_beat_edges`` (*Elko-ORF verification*, section
Store beats on the port) sends, from idle with ``lsu_ready`` at 1, a STORE at edge a and
a LOAD at a + 1, with source A of the store an immediate, an odd and an even uniform
register, and then lets the rail fall 0 to 7 edges after a lone store. The ``latency``
run's store figures went back to those that its bench had up to release 1.3.1.

The bench at commit 5473c80 (``tests/bench/run``, Verilator, period 0.909 ns) on three
versions of the RTL, with ``RTL_FILES`` naming each:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``store_beat_edges`` (``power``)
     - ``latency``
   * - release 1.4 (tag v1.4)
     - fails, 5 errors: beats after a + 6, 7 and 8 for all three stores; the fall that
       enters OFF at a + 6 has both beats after OFF, the one at a + 7 the address beat
       after a + 6
     - fails, 6 errors: each of the six store cases one edge over (immediates 6 edges,
       bank address and buffered data 7, two sources in bank 1 8, two even uniform
       sources 7, even and odd uniform sources 6, bank address and buffered data in one
       bank 7)
   * - release 1.3.1 (tag v1.3.1)
     - beats after a + 5, 6 and 7 for all three stores; the fall that enters OFF at a + 6
       splits the store (one beat on the port, and the port checker's error), the fault
       that release 1.4 mended; the run also fails on that release's other port faults
     - passes, store figures 5, 6, 7, 6, 5 and 6 edges in the order above
   * - mended (5473c80)
     - passes: beats after a + 5, 6 and 7 for all three stores; falls entering OFF at
       a + 4 and a + 5 lose the store, the fall at a + 6 splits it on the port (address
       beat after a + 5 before OFF, data beat after a + 6 in OFF), and the five later
       falls find it sent
     - passes, with the same store figures as release 1.3.1

On the mended RTL all 12 runs pass in Verilator and in the four-state simulator (``make
bench``, ``make bench-four-state``), with both listed latency misses printed as before,
``FIGURE ipc`` 0.954 (0.956 four-state), and the top's unit test passes. The store
stream of the top unit test still leaves one beat an edge.

Excerpt of ``test=power.log`` on the mended RTL:

.. code-block:: text

   store beat edges, source A an immediate: load accepted at a + 1; address beat after a + 5, data beat after a + 6, load beat after a + 7
   store beat edges, source A an odd uniform register: load accepted at a + 1; address beat after a + 5, data beat after a + 6, load beat after a + 7
   store beat edges, source A an even uniform register: load accepted at a + 1; address beat after a + 5, data beat after a + 6, load beat after a + 7
   rail fell 0 edges after a lone store: OFF entered at a + 4, store lost
   rail fell 1 edges after a lone store: OFF entered at a + 5, store lost
   rail fell 2 edges after a lone store: OFF entered at a + 6, address beat after a + 5, data beat after a + 6
   rail fell 3 edges after a lone store: OFF entered at a + 7, address beat after a + 5, data beat after a + 6
   rail falls around a lone store: 1 between its beats, 2 lost whole, 5 sent whole

The layout that carries the mend is recorded in run release-1.5.
