l2-attempts: three attempts at review case L2
=============================================

Review case L2 is an operation that starts P3 in the collector slot that the same
cycle's dispatch frees, when that dispatch finds the buffer full and forces a write-back
into one of the operation's banks. The operation loses a read, and when its own count
is already 7 edges (three bank sources in one bank, for example) it reaches the FMA
inputs after 8. Holding the dispatch would deadlock, since the operation waits for the
dispatch's slot. We made three attempts at it. None closes it, so it stays listed in
``signoff/pending`` under ``latency_bound_slot_freed`` with its best figure, 8 edges.

Attempts
--------

1. Rule 3's wait (commit 2f8190d, review case S5). A full-buffer dispatch waits while
   the P3 operation reads on its own and still needs the candidate's bank. It does not
   help an operation that is not yet in a slot of its own.
2. The write-back candidate outside the banks that the P3 operation still reads (commit
   50b9ea3). The dispatch now forces out the oldest written entry of another bank, and
   the operation keeps its reads. What is left is the case in which every written entry
   lies in the operation's banks.
3. Tried on scratch branches of 50b9ea3 and not landed. (a) A deferred write-back: the
   dispatch takes the entry at once, and its old contents stay readable and go to the
   bank at the first cycle in which the bank is free, at the latest in the cycle in
   which the dispatch's own result arrives, four edges later, with priority then. (b) A
   one-entry holding register that takes the old contents at once, is matched by P3
   like a buffer entry and drains when its bank is free.

Cases
-----

Both cases use warp 2. MOVs d1 to d12 read r3 from bank 1 and keep the buffer full; d1
to d6 write registers in bank 0 and d7 to d12 registers in bank 2. FMA ``a`` reads r2,
r6 and r10 in bank 0 and is accepted right behind d12. FMA ``b`` reads r42, r46 and r58
in bank 0 and follows two NOPs later, so that it is written into the queue at the edge
at which ``a`` leaves P3. In the crowded case d7 to d9 also write bank 0.

With the deferred write-back, ``a`` starts P3 in the slot that d11 frees, with all four
written entries in bank 0. d11's old entry (r26) is owed instead of written, and ``a``
reads its three sources in turn. ``b`` starts at the next edge and reads bank 0 on its
own. At the fourth edge after d11's dispatch its result arrives, r26 falls due and takes
bank 0 from ``b``. ``a`` reaches its inputs after 7 edges, and ``b`` after 8 with two
free entries at its dispatch, so it meets every condition of the bound. Bank 0 has no
free cycle in that window, so any fixed deadline loses to a second operation on the
bank. The holding register gives both ``a`` and ``b`` 7 edges, but in the crowded case
d12 finds its candidate in bank 0 while the register is still full, and ``b``, which
starts in d12's slot, loses all three reads for a cycle and takes 8 edges.

.. list-table::
   :header-rows: 1

   * - case (bench latency checker, edges)
     - attempt 2 (50b9ea3)
     - attempt 3a, deferred
     - attempt 3b, holding register
   * - ``a`` alone
     - 8
     - 7
     - 7
   * - ``a``, then ``b``
     - ``a`` 8
     - ``a`` 7, ``b`` 8
     - ``a`` 7, ``b`` 7
   * - crowded
     - ``a`` outside the bound (buffer full at its dispatch)
     - ``b`` 8
     - ``b`` 8

Each 8 came with the checker's note that a forced write-back took the operation's bank
in P3. The 12 bench runs passed on all three designs (workload 0.955, worst 7 edges in
random traffic with ten more seeds), and the partition and top unit tests passed. The
random traffic never reaches the case; only the directed streams do.

After placement and repair the partition's worst setup slack was +28.5 ps on attempt 2,
+41.5 ps on the deferred write-back and +4.9 ps on the holding register, whose lookup
adds a path from the queue head through the tag match to the queue pop at +11.7 to
+15 ps. The other worst paths lie in the FMA lanes and move by tens of picoseconds from
build to build.

The argument against any finite deferral is this. A chain of three-source operations on
one bank, each arriving in an empty queue as the one ahead leaves P3, keeps that bank
read in every cycle, and a full-buffer dispatch can only wait while the P3 operation
reads on its own. With N places to hold old contents, N + 1 full-buffer dispatches in
that window force a write into the busy bank, and a later last read can give the
operation that loses its free entry. This is argued, not proven.

Not run on the scratch designs: netlist simulation, sign-off, equivalence and the
pipeline model.
