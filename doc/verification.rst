Elko-ORF verification
=====================

Elko-ORF is verified at three levels. Unit tests check the FMA lane, the partition and
the top on their own. The top-level testbench checks the whole block against a
reference model through its ports only. The sign-off command then runs that testbench
on RTL and netlists, measures coverage and injects mutants. Two models, a Murphi model
of the buffer and bank protocol and a cycle-level performance model, were run before
the RTL was trusted (*Protocol and performance models*).

Unit tests
----------

.. list-table::
   :header-rows: 1

   * - test
     - command
     - what it checks
   * - FMA lane
     - ``make -C tests/fma``
     - every result against an exact model built on Python fractions: all pairs of 21
       special operands, rounding ties, cancellation, results near 2^-126 and near
       overflow, MOV, and 200,000 random vectors (50,000 in CI)
   * - partition
     - ``tests/part/run``
     - bank-conflict timing, buffer hits with and without the last-read mark, forced and
       early write-backs, a load return dropping a buffer entry with its tag, a reset in
       mid-traffic, and 3,800 random packets whose results are stored and compared
   * - top
     - ``tests/top/run``
     - the power controller's four states, the register port, each reset alone, and
       operations end to end, with the real partitions
   * - top-level testbench
     - ``tests/bench/run``
     - the fourteen runs below, in the two-state simulator; ``make bench-four-state``
       runs them four-state

Top-level testbench
-------------------

The testbench (``tb_elko_orf``) was written from *Elko-ORF interface* and sees the
block only at its ports. Its reference model executes the accepted operations in
port order with an exact FP32 fused multiply-add, and predicts every beat on the
load-store port, which the bench compares in order, all 16 threads at a time. Values
are visible only through stores, so every run ends by storing every live register of
every warp it used. A load-store model answers loads after random delays and in
random order, applies stores at their data beats, and drops its outstanding loads
when ``rst_n`` is asserted, as *Elko-ORF interface*, section Reset, requires. It is not
told when the block loses its rail, so it keeps the loads that it owes and answers them
later. A test can also set its ``lsu_ready`` pattern and send a return of its own at a
time of its choosing.

After a loss of the rail the model takes every bank register as undefined, except the
destinations of the loads that the load-store unit still owes. Those are written when
their returns arrive, and the scoreboard holds every later operation on them until then,
so the model gives them the loaded data at once. Beats that had left the partitions can
still come, in order and ahead of any new beat. The bench therefore compares each beat
after the loss with the oldest of the beats still expected from before it, and drops all
of those at the first beat that is not the same.

Where the interface leaves the outcome open, the model keeps both values. A return for a
register that has no outstanding load can meet a result for the same register, and
either may be the one that stays. The register then holds both candidates until a beat
shows one of them, and every later read must show the same one. Stores whose address or
data depends on such a register reach the model's memory only when the choice is
settled, so a test must not load from them before that.

Port checkers assert in every run that no operation, load return, load-store beat or
register-port access completes while its domain's reset pin is low, that the ready
outputs fall with the reset pin, that a beat is held until it is taken, that
``cfg_ack`` rises only after ``cfg_req``, and that ``scan_out`` is 0 while
``scan_mode`` is 0. A waiting beat is also held across a loss of the rail, since only
``rst_n`` resets the load-store unit, and may then still be sent while ``pwr_ack`` is 1.
The data beat of a store must be the next beat after its address beat, with the same tag.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review finding
   * - ``directed``
     - every opcode and source kind, special FP values (including halfway products
       with far addends, and 48 product rounding errors that expose every product
       bit), uniform and immediate sources, bank conflicts, buffer hits, entries freed
       by a last read, a write-back or a newer result and then given a new value in the
       bank, ``ISSUED`` wrap-around, and a chain of dependent FMAs that must run at one
       operation every 6 cycles
     -
   * - ``random`` (seed 1)
     - random traffic with back-pressure on every port
     -
   * - ``scan`` (seed 2)
     - the random traffic of seed 2, with ``scan_mode`` at 1 for 1,500 cycles in its
       middle. ``scan_mode`` forces the clamps open, so ``scan_out[15:0]`` must show
       the partitions' chain tails in every one of those cycles. The partitions' chains
       are stitched in their layout, so their RTL, which the top's netlist simulations
       also use for the partitions, drives 0 on every tail. The top's own chains 16 and
       17 exist only in its final netlist and are left to the scan shift simulation
     -
   * - ``banks``
     - operations whose sources fall in uncorrelated banks; prints
       ``FIGURE banks_ipc``
     - R2
   * - ``lr_stream``
     - ``lr_valid`` held high for a burst of returns, every one accepted in the cycle
       it is offered; then 45 returns to bank 0 while every cycle reads bank 0, so that
       they back up into the load-return buffer, each value checked afterwards
     - R3
   * - ``uniform``
     - three even uniform sources and a register-port write during continuous
       uniform reads (``cfg_ack`` must arrive), and a write racing reads of the same
       uniform register (old value, then new, never back). Then forty writes racing
       operations that read one uniform register in two or three sources, each of
       which must see one value (see Uniform reads split by a write)
     - R5
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic and while OFF, with an operation and a register
       access in the first cycle after the reset ends. Then register-port accesses held
       across ``rst_n`` alone: reads of ``ID``, ``STATUS``, ``ISSUED`` and a uniform
       register with the fall after clk edges 1 to 40 of the request and 12 to 19 edges
       low, and writes of ``ISSUED`` with the fall after edges 12 to 27 and 4 edges low
       (see Accesses cut by a reset of clk)
     - R6, R7, S3
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-access and mid-traffic, with an access in the first
       cycle after it ends, and a read held from the release acknowledged after exactly
       the sixth ``cfg_clk`` edge, at five phases against ``clk``
     - R7
   * - ``power``
     - a full power cycle under traffic, ``pwr_req`` falling in DRAIN, and
       ``pwr_rail_good`` falling in ON, DRAIN and RESTORE (``op_ready`` and ``lr_ready``
       closed within 3 edges, clamps closed, registers undefined afterwards except those
       of loads still owed, and ``STATUS`` not idle in OFF while loads are owed). Then
       eight power-downs whose rail falls again 5 to 12 edges into RESTORE, with
       ``pwr_ack`` held to 1 until ON (see Acknowledge through a second OFF). Then the
       edges of a store's beats (see Store beats on the port) and load-store traffic
       across rail losses: ``pwr_rail_good`` falls in ON at 32
       points over six stores whose beats are taken on every other edge, and every store
       must send both its beats or neither. The return of a load owed across a rail loss
       must not overwrite a later MOV to its register, and the MOV's two stores must both
       show its value. A beat that waits with ``lsu_ready`` at 0 must stay on the port
       through the loss, the owed loads must be taken once the state is ON, and a normal
       power-down must then drain
     - R6, S4
   * - ``order``
     - store and load pairs to the same address under back-pressure. Then returns for a
       register of warp 3 that has no outstanding load, sent 0 to 5 edges after a MOV to
       that register is accepted, with four registers and values at each point. Either
       value may stay, but the store after the return and the store after nine results of
       warp 5 have pushed the MOV's entry out of the buffer must show the same one
     - S2
   * - ``latency``
     - the latency bound for operations that meet its conditions, exactly as
       *Elko-ORF interface*, section Latency, states it, including buffer-hit
       addresses, one, two and three sources in one bank, and streams without hazards
       (even uniform sources in A, B or C) accepted one operation a cycle; prints the
       worst latency of the other operations as ``FIGURE worst_latency``; then the
       cases S5, L1, L2 and L6 below, and a load of a register that was written back
       early, which must read its bank
     - R4, S5, L1, L2, L6
   * - ``workload``
     - the stream of *Sustained workload*, 1,000 operations of warm-up and 9,000
       measured; prints ``FIGURE ipc`` (0.954), fails below 0.9, and gives the activity
       for the power analysis
     - R1, R11

The RTL itself asserts that the four partitions' reports agree in every cycle, that no
bank serves two accesses in one cycle, and that no dispatch takes an entry that is not
free. These assertions run in every simulation of the RTL.

Accesses cut by a reset of clk
------------------------------

*Elko-ORF interface*, section Reset, lets a register-port access that ``rst_n`` alone
cuts complete once the ``clk`` domain is out of reset. The host holds ``cfg_req`` through
the reset and waits for ``cfg_ack`` up to 60 ``cfg_clk`` cycles after the release,
because the port may carry the access out again. ``ID`` must read 0x454C4B01 and the
uniform register the value written before. ``STATUS`` and ``ISSUED`` are judged by when
``cfg_ack`` rose. Before the fall, they read as the block was in ON (``STATUS`` 0x28,
``ISSUED`` the value written before the access). After it, ``STATUS`` shows OFF or
RESTORE with the clamps closed, the last RESTORE cycle with the clamps open, or ON if
``op_ready`` had risen again, and ``ISSUED`` reads 0, since no operation is sent. An
acknowledge that was already in the ``cfg_clk`` synchronizer at the fall can still rise
up to 20 ns later, so in that window either value passes. No ``ISSUED`` read can show a
lost access, because a lost one also reads 0.

A write of ``ISSUED`` whose ``cfg_ack`` rises after the fall must hold once the access
completes. After ``cfg_ack`` the bench sends 0 to 3 operations and then reads ``ISSUED``,
which must be the written value plus those operations. A write acknowledged before the
fall is cleared by the reset, so it reads as the operations alone.

On the RTL of commit 32de18c, 11 of 40 reads of ``ID`` and 11 of ``STATUS`` return 0,
with the fall after edges 11 to 21, and so do 12 reads of the uniform register, which
also waits for its SRAM, with falls after edges 11 to 27. Of the 16 writes, 10 are lost
(falls after edges 13 to 22) and 5 were acknowledged before the fall. The run fails on
these until the port is mended. A scratch copy whose ``cfg_clk`` side resets its
acknowledge synchronizer and drops its request while ``rst_n`` is low, through a
synchronizer of ``rst_n`` on ``cfg_clk``, and then repeats the access, passes
``reset_clk`` and ``reset_cfg``.

Acknowledge through a second OFF
--------------------------------

Each case runs a full power-down to OFF with ``pwr_ack`` at 1, removes the rail for 40
edges and gives it back, and lowers ``pwr_req`` 10 edges later. RESTORE begins at the
third edge, and after RESTORE edge 5 to 12 the rail falls again, so the block goes to
OFF before its clamps open. The rail comes back 20 edges and one ``STATUS`` read (OFF)
later, and the block goes through RESTORE to ON. *Elko-ORF interface*, section Power
handshake, keeps ``pwr_ack`` at 1 from its rise until the state is ON again, so the
bench samples it after every edge from the fall of ``pwr_req`` on. It must be 1 at every
edge before ``op_ready`` rises, and 0 at that edge, and ``STATUS`` must then read ON.

On the RTL of commit 32de18c every case fails. ``pwr_ack`` falls at the third edge
after the second fall of the rail, the edge that enters OFF. A scratch copy of the power
controller that keeps ``pwr_ack`` in OFF once it is 1 passes the whole run.

Store beats on the port
-----------------------

The case ``store_beat_edges`` at the start of the rail-loss cases of ``power`` checks
the edges of *Elko-ORF interface*, section Latency, for stores. From idle, with
``lsu_ready`` held at 1, it sends a STORE of warp 0 accepted at edge a and a LOAD with an
immediate address accepted at a + 1, three times: with source A of the store an
immediate, an odd and an even uniform register (source B an immediate). Each time the
store's address beat must be on the port after edge a + 5, its data beat after a + 6
and the load's beat after a + 7. Then the rail falls at eight points, 0 to 7 edges after
a lone store is accepted. Beside the port checker's rules (the data beat of a store is
the next beat after its address beat, and no beat is withdrawn), the sweep must give at
least one fall between the store's two beats on the port, with the address beat still
after a + 5 and the data beat sent in OFF, one store lost whole and one sent whole. In
run store-beats the falls entered OFF at a + 4 to a + 11: the store was lost at a + 4
and a + 5, split by the fall at a + 6, and sent whole before OFF at the other five.

On the RTL of release 1.4 (tag v1.4) the case fails: the beats are after a + 6, 7 and 8
for all three stores, at the fall that enters OFF at a + 6 both beats of the store come
after OFF, and at the one that enters OFF at a + 7 the address beat is after a + 6. The
``latency`` run's store figures fail there as well, all six store cases one edge over
(run store-beats).

Uniform reads split by a write
------------------------------

*Elko-ORF interface*, section Register port, orders a register-port write and each
operation that reads the same uniform register, so that an operation reads either the
old value or the new one. The bench writes u2 of warp 0 forty times with distinct
values, each write starting once the last ``cfg_ack`` has fallen, while the even uniform
SRAM is read in every cycle and ``lsu_ready`` is 1. In the first stream every operation
is a store whose address is u2 and whose data is u34, which is the same register,
because ``reg[5]`` is ignored. In the second, FMAs compute u2 * u34 + u2, reading the
SRAM three times, and a store four FMAs later takes its address from u2 and its data
from the result. These stores carry their own tag, and the beat checker replaces the
model's prediction for them with these rules:

- both beats of a store hold one written value in every thread, or, in the second
  stream, the data beat holds one written value v as v * v + v;
- the values read follow the order of the writes and never go back, and an FMA's value
  is no later than that of the store that follows it;
- an operation accepted after a write's ``cfg_ack`` reads that write or a later one;
- the last write is read before the streams stop.

On the RTL of commit 32de18c the first stream has 19 of 771 stores whose address beat
holds one write and whose data beat holds the next, and the second has 21 of 387 FMA
results that match no single write. Nothing went back and no operation read a value
older than an acknowledged write. A scratch copy in which a write that has waited four
cycles still does not take the SRAM while the operation at issue has read some of its
sources there, but not all, passes the run. That copy fails the L6 case of ``latency``,
which depends on the cycle that the forced take falls in, so a mend of the RTL must
check that case again.

Review case S5
--------------

The S5 case at the end of ``latency`` builds the situation of the review's case S5 in
warp 2. Its sources are loaded into the banks first (r2, r6 and r10 in bank 0, r3 in
bank 1 and r44 in bank 2), and the buffer is emptied by eight MOVs whose results are
then stored with their last reads. Then we send, one a cycle:

1. Twelve MOVs, d1 to d12, whose destinations are in bank 2 except d4's in bank 0. They
   dispatch on consecutive edges. In the one cycle in which seven entries are taken,
   only d1's entry is written, and d10 reads bank 2 in P3, so d1 is not written back
   early. From d9 on every dispatch finds the buffer full and forces out the oldest
   entry, so d12's write-back is d4's, in bank 0. The MOVs read r3 in bank 1, away from
   those write-backs, except d10.
2. A NOP, so that the FMA is accepted two cycles after d12 and finds the queue empty.
3. The FMA r38 = r2 * r6 + r10, whose first P3 cycle is d12's dispatch cycle.
4. A load whose address is r38.

The load's beat shows when the FMA reached its inputs, 7 edges before it, as in the
producer cases of ``latency``. The case fails if the beat comes more than 14 edges after
the FMA's acceptance. When d12's forced write-back outranks the FMA's first read, the
FMA loses one cycle in P3, reaches its inputs after 8 edges and the beat comes after 15.
The bound check below marks the same operation and names the forced write-back.

Since the write-back candidate changed for review case L2, d12's write-back goes to
an entry in bank 2, outside the FMA's bank, so the case no longer meets rule 3's wait.
The wait is still reached by the L2 remainder below and by run ``banks``, and a scratch
copy of the RTL without the wait fails both.

Review cases L1, L2 and L6
--------------------------

The L1 case sends four stores back to back, the first with its data in bank 0, then a
store whose address and data are even uniform registers, and then an FMA with three
sources in bank 0, with ``lsu_ready`` at 1. The fifth store finds too few load-store
credits at T1 and waits there on its own account, and the FMA waits behind it in the
skid buffer. The case checks that the stores were accepted back to back, that the FMA
met the bound's conditions and reached its inputs within 7 edges of its port register
(7 on the current RTL, 8 on the RTL before the credits), and that the stores' beats left
on consecutive edges.

The L2 case sends twelve MOVs that keep the buffer full and the FMA with three sources
in bank 0 right behind the last one. It checks that the FMA really starts P3 in the
slot that a forcing dispatch frees, so that it cannot stop testing L2 unnoticed. It runs
twice. In the first run the buffer holds a written entry in bank 2, the write-back goes
there, and the FMA must reach its inputs within 7 edges, seen by the bound check and at
the port through a dependent load (7 now, 8 on the RTL before the candidate change). In
the second run every written entry lies in bank 0, which is the remainder of L2 that
``signoff/pending`` lists. The FMA takes 8 edges there, and the case requires that the
bound check counts it as the listed miss.

A third run of the same residual stream has a NOP ahead of the FMA, the S5 timing, so
that the FMA starts P3 in a slot of its own in d12's dispatch cycle. d12 must then wait
under rule 3 from the FMA's first cycle, and the FMA must take 7 edges, measured at the
port. It catches the two mutants that sign-off's draw left alive in the partition's
``p3_alone`` (run part-signoff-8), which give it 8.

The L6 case ends the run. After five MOVs and the buffer emptied, NOPs keep the even
uniform SRAM busy while a register-port read of a uniform register waits for it. W, an
FMA with three sources in bank 0, then Y, an FMA with one uniform and two bank 1
sources, and Z, an FMA whose three sources are even uniform registers, follow. Z's own
count is 6 edges from its uniform reads, and the register-port read, which has waited
four cycles by then, takes the SRAM for one of them, which makes 7. Z is written into the queue at the
edge at which Y leaves P3, and it dispatches after Y, 8 edges after its port register.
The case requires the bound check to count it as the listed miss
``latency_bound_in_order_wait``. In a sweep of 40 offsets between the NOPs and the
register-port read, made while this case was written, 13 gave Z 8 edges and every one of
them was counted so, with no other operation over the bound. Which offsets do so also
depends on the phase of ``cfg_clk``, so the case fixes the offset for its point in the
run.

The bench itself sees only the ports, so it names the case's operation, its limit and
how it must be judged (``expect_bound``), and the bound check judges it when it
dispatches and fails the run when a named case is judged otherwise or never seen.
Sign-off's bench runs without the check, so there only the port measurements apply.

Latency bound
-------------

Every run of ``tests/bench/run`` checks the bound of *Elko-ORF interface*, section
Latency, on every operation that meets its conditions: it must be in the FMA input
registers, or for a load or store in its partition's load-store queue, at most 7 rising
edges of ``clk`` after the edge at which it entered the port register. The conditions
can only be seen inside the block, so the check is a module (``orf_latency_bound``)
bound into ``elko_orf``. It follows operations in order, as the top issues them in order
and each partition collects and dispatches them in order, and watches partition 0,
which runs in lockstep with the other three. NOP and reserved opcodes are dropped at
issue and are not followed, and a reset or an OFF state forgets every operation in
flight.

.. list-table::
   :header-rows: 1

   * - event or condition
     - when
     - observed at
   * - enters the port register
     - the edge at which the skid buffer's head takes it from the pins or from the
       second entry
     - ``op_valid``, ``op_ready``, and ``head_valid``, ``head_pop``, ``head_data`` and
       ``spare_valid`` of ``u_sequencer.u_skid``
   * - its bank sources and its destination are not pending
     - its first cycle in T1, with the destination set at the edge at which it entered
     - ``u_sequencer.u_scoreboard.pending``, ``u_sequencer.set_valid`` and
       ``set_tag``
   * - for a load or store, load-store credits for its beats
     - its first cycle in T1
     - the check's own count: 6 at reset, less one for a load and two for a store that
       leave T1, plus one at each edge at which a beat leaves the partitions
       (``u_lsu.enter``)
   * - the instruction queue is empty when it arrives (the operation ahead may leave
       P3 at that edge)
     - the edge at which it is written into the queue
     - ``push``, ``pop`` and ``u_queue.count`` of ``u_part0.u_iq``
   * - for FMA, MUL, ADD and MOV, a free buffer entry
     - the first cycle in which it is ready to dispatch
     - ``u_part0.u_bypass_tags.full``
   * - reaches its inputs
     - the edge at which ``dispatch`` is 1 for it
     - ``u_part0.u_collector.dispatch``

The check reads the second condition more loosely than the interface does: an
operation that arrives at the edge at which the one ahead leaves P3 is still checked.
The looser reading holds more operations to the bound, and it is the reading under
which the remainder of review case L2 and case L6 occur.

The check also fails a run on two events that the credits must prevent: a load or store
that leaves T1 without credits for its beats, and a load or store that waits in P5 for
room in its load-store queue. It keeps its own credit count rather than reading the
sequencer's. On the RTL of commit 50b9ea3 (eight beats, the credit back an edge later)
that count was compared with ``u_sequencer.lsq_credits`` at every edge of all 12 runs
in a scratch copy and always equalled it. The comparison was repeated on the current RTL
(commit ff5370c, whose RTL is that of d9cf4dd, six beats with the credit back at the
edge that takes its beat): the two
counts were equal at every edge after reset in all 12 runs (75,580 edges), and a copy
whose credit return missed the cycles in which partition 1's queue is popped as well
gave a mismatch 1,261 ns into run ``directed``. The comparison is not part of the
bench, because the check keeps its own count to stay independent of the sequencer.

An operation over the bound fails the run, with two exceptions, which are the listed
misses of ``signoff/pending``. Each is counted apart when it took exactly 8 edges, and
printed with ``listed miss`` and its key. At 9 or more it fails as well.

.. list-table::
   :header-rows: 1

   * - key
     - review case
     - the operation
   * - ``latency_bound_slot_freed``
     - remainder of L2
     - lost a bank read in its first P3 cycle, while it was not alone there
       (``u_part0.p3_alone`` at 0), to a forced write-back, and every written buffer
       entry lay in the banks that it still reads
   * - ``latency_bound_in_order_wait``
     - L6
     - has no bank reads (every source a value or uniform), was written into the queue
       at the edge at which the operation ahead left P3, and lost no read to a forced
       write-back

After its runs, ``tests/bench/run`` fails when a run prints a listed miss whose key does
not stand in ``signoff/pending``, and, when every run was made, when a key of the bound
check stands there that no run printed. Both were seen to fail, with the L6 row taken
out of the pending list and with a made-up row added.

Each run prints one line, ``latency bound: N operations checked, worst W edges``, with
the listed misses and their worst latency, the number left out by each condition, the
dispatch waits for room and the issues without credits. Each operation over the bound
gets an error line with its time to the queue, its cycles in P3 and whether a forced
write-back took a bank that it was reading. The sign-off command runs the testbench
without this module, because its bench may not reach inside the design and also runs
on netlists, where these names are gone.

With the bench of this change, on the RTL of commit d9cf4dd, every run passes, with no
dispatch wait for room and no issue without credits:

.. list-table::
   :header-rows: 1

   * - run
     - checked
     - worst (edges)
     - listed miss
     - left out: pending, queue busy, buffer full, no credits
   * - ``directed``
     - 622
     - 6
     - 0
     - 192, 90, 8, 159
   * - ``random``
     - 3,041
     - 7
     - 0
     - 86, 667, 70, 425
   * - ``scan``
     - 2,907
     - 7
     - 0
     - 81, 797, 58, 424
   * - ``banks``
     - 130
     - 6
     - 0
     - 160, 1,441, 0, 83
   * - ``lr_stream``
     - 154
     - 6
     - 0
     - 1, 6, 0, 176
   * - ``uniform``
     - 603
     - 6
     - 0
     - 600, 0, 0, 63
   * - ``reset_clk``
     - 494
     - 7
     - 0
     - 76, 159, 3, 100
   * - ``reset_cfg``
     - 923
     - 7
     - 0
     - 108, 328, 6, 100
   * - ``power``
     - 1,335
     - 7
     - 0
     - 192, 459, 14, 126
   * - ``order``
     - 296
     - 6
     - 0
     - 42, 34, 0, 504
   * - ``latency``
     - 839
     - 7
     - 2 at 8 edges, one of each key
     - 102, 64, 16, 123
   * - ``workload``
     - 318
     - 6
     - 0
     - 439, 9,296, 0, 86

On the RTL before the credits and the candidate change (ff97d67), run ``latency``
fails: the L1 and L2 cases reach 8 edges, and the check reports 7 operations over the
bound, 119 dispatch waits for room and 11 issues without credits (that RTL has no
credits, so the check's count is only nominal there). The random traffic of
the other runs reaches neither listed miss; only the directed streams do.

Sign-off checks
---------------

``signoff run`` runs the testbench on the RTL at both levels. The partition is tested
where it stands, as the four instances of the top, and its mutants are drawn from the
partition's RTL. CI runs the lock, design, bench and mutants checks at both levels on
every change. In run release-1.5 the partition's draw catches 96.7% of its mutants and
all of its control mutants; its survivor, ``sram_enable[2]`` stuck at 1, changes only an
idle SRAM's pins, and the design's assertion catches it (section Change G7). The top's
draw catches 96.7% and 95%, which meets the bars. The control survivor (the collector's
``fill_start``) is proved unable to reach a port (section Proofs for the survivors); the
main survivor, survivor 21, is neither proved nor told apart by a test (below).

The sign-off's bench allows twelve runs, so ``scan`` takes the place of the second
random seed and keeps its traffic, and the rail-loss cases run in ``power`` and the
stray returns in ``order``. The partition's configuration keeps ``random`` with
seed 2 and has no ``scan`` run, because in its netlist simulations the partition's own
chains are stitched and drive its ``scan_out``.

Three mutants that survived earlier draws are now caught. The first switches off the
sequencer's early read of the even uniform SRAM when only source C of the next
operation reads it (``orf_sequencer.sv``, the uniform candidate pick). Such an
operation then reads the SRAM in T1 and issues one edge late. ``latency`` sends 48
operations whose even uniform source is B or C, alone or beside an odd uniform A, and
requires them to be accepted in 48 cycles. It also requires the dependent load of such
an FMA, MUL or ADD 11 edges after the producer, as for an FMA with immediates, so the
same fault on source B is caught too. The second mutant leaves the first stage of the
``cfg_rst_n`` synchronizer without its reset, and the register port then takes a request
one ``cfg_clk`` edge early after the release. ``reset_cfg`` holds an ``ID`` read from
the moment ``cfg_rst_n`` rises and requires ``cfg_ack`` after exactly the sixth
``cfg_clk`` edge, as *Elko-ORF interface*, section Reset, states, at five phases of
``cfg_clk`` against ``clk``. The third inverts the tail of a partition's scan chain at
pin A of its scan-output gate (``orf_scan_gate.sv``), which shows only with
``scan_mode`` at 1. The ``scan`` run catches it, since ``scan_out[12]`` then reads 1 in
every cycle of its window.

At the partition, the draw after the S5 fix kept a mutant that never grants an early
write-back in bank 1 (``orf_arbiter.sv``, ``early_grant``). The entry then stays in the
buffer until a dispatch forces it out, and values are still right. ``latency`` now ends
with seven MOVs into an empty buffer whose oldest result, r7 of warp 2, lies in bank 1.
With one entry free it is written back early, so a load of r7 must read the bank and
leave after exactly 6 edges, where a buffer hit leaves after 5.

The draw of run part-signoff-8, after the load-store credits and the new write-back
candidate, kept two mutants of ``p3_alone`` in the partition (the P3 slot's busy bit
stuck at 1, and the slot index stuck at 1). The S5 stream's write-back no longer lies in
the FMA's bank, so no run reached rule 3's wait from an operation's first P3 cycle.
``latency`` now runs the L2 remainder's stream with a NOP ahead of the FMA, and both
mutants make that FMA 8 edges late at the port. The function checks at commit c00425f
catch 30 of 30 and 20 of 20.

The draw of run top-signoff-5 kept, besides the ``path_empty`` mutant below, one that
loads the collector slot's opcode in every cycle in which the slot is the P3 slot, not
only when an operation starts there (``orf_collector.sv``, ``fill_start`` stuck at 1 in
the load of ``op``). It cannot reach the ports either. The opcode is then rewritten while
the slot still holds an operation only if that operation waits to dispatch after the
P3 operation ahead of the next one has left P3. It cannot wait then: it is complete, the
operation before it has dispatched (its slot was taken by the P3 operation), rule 3
holds a dispatch only while the P3 operation has a slot of its own, and since the
load-store credits no load or store waits for room. Before the credits a load or store
that waited for room did hold its slot, which is why earlier draws caught this mutant.
The mutant survives all 12 bench runs and 10 more seeds of random traffic, and the
argument is proved below.

In run top-signoff-7 of release 1.2 the top's draw catches 30 of 30 and 19 of 20. The
one survivor is the ``fill_start`` mutant above. The command now sets the ``path_empty``
mutant below aside, as it does ``op_want[0]`` stuck at 1 in the uniform SRAM's chip
enable, which changes only the SRAM's pins while it is idle. The partition's draw in run
part-signoff-10 catches 30 of 30 and 20 of 20. The clock gates of release 1.2 left the
testbench unchanged.

The draw changes a little between runs. The control survivor of an earlier draw drops the
pending buffer read from the load-return path's empty test (``orf_lr_path.sv``,
``path_empty``). It cannot reach the ports, so no test can catch it. ``path_empty`` is
used only when a return is accepted, and ``lr_ready`` is registered from the cycle's
``buffer_read`` being 0, while ``read_pending`` is that same ``buffer_read`` registered.
``lr_ready`` is therefore 0 in every cycle in which ``read_pending`` is 1.

The top's draw in run release-1.5, drawn from the RTL with the mended output stage, still
meets the bars and keeps one survivor in the main draw: "survivor 21 (all):
rtl/orf_reset_sync.sv:24: u_cfg_main_rst_sync.scan_mode stuck at 1 as the condition of
'scan_mode ? rst_n : stage2', in the logic of u_cfg_main_rst_sync.rst_sync_n". The
register port's copy of ``rst_n`` on ``cfg_clk`` then follows ``rst_n`` without its
synchronizer, so its release is not aligned to ``cfg_clk``. The interface states only a
latest edge for the accesses that such a reset holds, which both versions meet in the
bench, and a release that is not aligned to the clock differs in simulation only by
when it falls between edges. No test or proof yet tells this mutant from the design:
it stays a listed weakness. The draw of release 1.4 held survivor 18 (the scoreboard's
``flush`` compared with RESTORE instead of OFF), which is proved below; this draw does
not take it.

Coverage reaches 100% of lines and branches at both levels. It joins CI at RTL freeze,
with gate-level simulation, and the whole run at each level is recorded in runs/.

Proofs for the survivors
------------------------

Both survivors of run top-signoff-5 and survivor 18 of run release-1.4 are proved unable
to change a port. ``make formal`` runs four SymbiYosys jobs from tests/formal/
(k-induction with smtbmc and Yices) in about four minutes, three of them in the
``registers`` task of ``scoreboard_flush``, and CI runs it. Each job starts with one
reset cycle, and reset is free after it. Each proof is also run on a copy of one RTL
file that sed changes in the build folder, and that run must fail. The survivors
themselves pass the proofs, as any mutant that changes no port must, so each changed
copy instead removes the guard that its argument rests on.

.. list-table::
   :header-rows: 1

   * - job
     - unit
     - proved
     - depth
     - changed copy
     - result on the copy
   * - ``lr_path``
     - ``orf_lr_path``
     - ``read_pending`` implies ``!lr_ready``, and ``path_empty`` equals the survivor's
       whenever a return is accepted
     - 12
     - ``!buffer_read`` dropped from ``lr_ready``
     - both fail at step 8
   * - ``collector_op``
     - ``orf_part``
     - the survivor's ``op`` equals the collector's in every cycle with
       ``dispatch_ready`` at 1
     - 8
     - ``LSQ_DEPTH`` 4 instead of 6
     - ``older_dispatches`` fails at step 6, ``op_kept`` at step 7
   * - ``sequencer_credits``
     - ``orf_sequencer``
     - the issue and load-store credits that ``collector_op`` assumes
     - 8
     - ``lsq_room`` stuck at 1
     - ``beat_credit_held`` fails at step 7
   * - ``scoreboard_flush``
     - ``orf_sequencer`` twice, with ``orf_pwr_ctrl``
     - every output of survivor 18's sequencer equals the design's in every cycle
     - 4, and 1 for the ``registers`` task
     - ``accept_enable_next`` dropped from the port's ``op_ready``
     - ``no_head`` fails at step 2, ``outputs`` and ``head_row`` at step 3

``path_empty`` is read only through ``direct``, and ``direct`` only together with
``accept``, so with the second property the survivor computes the same next state as the
RTL in every cycle.

For the collector we keep a copy of the ``op`` register that loads as the survivor does,
in every cycle in which the slot is the P3 slot. The partition reads ``dispatch_op`` only
while ``dispatch_ready`` is 1 (``dispatch_room`` is 0 otherwise, and every other use
waits for ``dispatch``), so the survivor's partition has the same state and outputs as
long as both registers agree there. The collector alone cannot show this, because
whether its slot still holds an operation is kept in ``slot_busy`` and ``p3_started`` of
the partition. The lemmas that make the proof inductive are the argument above, cycle by
cycle. A busy slot's ``op`` equals the copy. When the second of two operations has left
P3 and no third one has started, the older one is complete and is the dispatch slot, and
it dispatches in that cycle (``older_dispatches``). The beats in the load-store queue,
those of loads and stores in the instruction queue and the collector, and the credits
add up to 6. A cover task reaches that cycle with a load and with a store in the older
slot. The induction closes at depth 2 for the collector and at depth 1 for the other
jobs. The depths are set so that the changed copies fail in the base case.

The FMA lanes and the SRAM macros are black boxes whose outputs are free in every cycle,
so the proof holds for any results and read data, and the sequencer's scoreboard is a
black box in the same way, so any pattern of hazards is allowed. The partition job
leaves out the RTL's own concurrent checks, because the SystemVerilog reader cannot
elaborate ``$time``. They still run in simulation.

``scoreboard_flush`` runs the sequencer twice on the same free inputs. The power
controller is included with free ``pwr_req``, ``rail_good`` and ``drained``, and
``flush``, ``rail_off`` and ``accept_enable_next`` are made from its states as the top
makes them. The job's script cuts the second copy's scoreboard ``flush`` from the copy's
own and drives it from ``power_state_next == 2'b11``, which is survivor 18. Here the
survivor is inside the proof, so the proof itself shows that it changes no output.
Registers without a reset start with the same value in both copies.

The two scoreboards differ only in ``head_row``. At the edge into OFF the survivor loads
or updates the row where the design clears it, and in RESTORE it clears the row where
the design loads it. Neither row can be read then. The port is flushed at the edge into
OFF, ``rail_off`` clears the row at every edge in OFF, and ``op_ready`` stays at 0 in OFF
and RESTORE because ``accept_enable_next`` is 0, so no operation is held there
(``no_head``). The first operation after RESTORE loads its row at the edge at which it
becomes the head, from pending bits that both copies share, so the rows agree whenever a
head is checked (``head_row``). Every other register agrees (``state``), and so do the
outputs (``outputs``). The changed copy takes operations in RESTORE, where the survivor
clears the head's row at every edge.

With two sets of 1,024 pending and sent bits the induction had not closed after nine
minutes, so the job gives the survivor's scoreboard the design's pending and sent bits.
The ``registers`` task shows that this loses nothing. Two scoreboards with the same
inputs and any two ``flush`` signals keep the same pending bits, sent bits and ``empty``
in every cycle, and the main task proves that both copies' scoreboards get the same
inputs apart from ``flush`` (``scoreboard_inputs``).

``collector_op`` assumes the top's credits at the partition pins. An issue packet comes
only while one of 6 issue credits is held, and each ``iss_credit`` pulse returns one. A
load or store comes only while the beat credits cover its beats (one or two of 6), and
each beat popped returns one. ``sequencer_credits`` proves both at the sequencer's issue
register, assuming in turn that the partition returns only credits that it holds, which
``collector_op`` proves (``credit_returned``). Both sides drive these signals from
flip-flops, so the two proofs together hold from reset on.

Some links were not proved and rest on reading the code. Partition 0's ``iss_credit``,
``lsu_valid`` and ``lsu_pop`` must reach the sequencer unchanged, which holds while the
clamps are open and the partitions run in lockstep (the top checks the lockstep in
simulation only). The sequencer's flush and the partitions' reset must restart both
counts together at a power cycle. The two statements that a signal is read only under a
condition (``dispatch_op`` only while ``dispatch_ready`` is 1, ``path_empty`` only
through ``direct`` with ``accept``) were read from the RTL, not checked formally. The
partition's load-return inputs are not constrained. ``scoreboard_flush`` takes its three
power-state terms, and the one reset shared by the sequencer and the power controller,
from the top's RTL by reading, not from the top itself.

Netlists
--------

The scan shift, power-cycle and control-output simulations run on the layout netlists
of both levels (*Netlist simulations*), and flat timing across the hierarchy on their
routed databases (*Flat timing and the SLVT share*). The latency bound check runs only
on the RTL.

Change G7
---------

Every bank SRAM is closed while the partition's reset is held (*Elko-ORF
microarchitecture*, section Clock gating). The partition's assertion of that rule is not
disabled by the reset, so every bench run checks it at each edge of ``clk`` with
``rst_n`` low. On the layout netlists the power cycle fails on any SRAM clock edge under
a partition's reset (``+sram_reset_check``, on by default). ``make netlist-sims`` runs it
at seeds 1 and 2. At both seeds the first RESTORE starts with the bank enables unknown,
and at seed 2 the partitions' random state after the rail's drop also opens SRAM gates at
the second (*Netlist simulations*, section Partition state lost with the rail). Sign-off
simulates its mutants without the design's assertions. A mutant of the AND that only
changes an idle SRAM's pins or a write in reset shows at no port, so it can survive
there.

Release 1.3.1 (tag v1.3.1) made the change as a metal-only ECO on release 1.3's layout
(*Layout flow*, section Metal-only ECOs). It was verified on copies of release 1.3's RTL
with the patches in ``eco/g7``, whose scripts run at that tag. ``rtl.patch`` holds the
AND of each bank's enable with ``rst_n`` and the assertion, and ``assertion.patch`` the
assertion alone. The figures below are those of that release.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - assertion alone on the release 1.3 RTL, bench run ``power``
     - fails at 3,640 ns, both SRAMs of bank 2 in every partition (8 failures)
   * - whole patch, every bench run, both simulators
     - 12 of 12 pass
   * - hand mutants of the new logic (``eco/g7/mutants``, ``tests/eco/g7_mutants`` at
       the tag): AND made OR, enable stuck at 1, reset inverted, gating off the chip
       enable, gating off the gate
     - all five caught, by the assertion or by the bench's own checks
   * - sign-off's mutants in the G7 configuration
     - at the bars. One survivor lies on the new line, ``sram_enable[2]`` stuck at 1.
       The hand mutant "enable stuck at 1" makes the same fault and is caught by the
       assertion
   * - power cycle of the netlists with ``+sram_reset_check``
     - the release 1.3 netlists give 32 SRAM clock edges with a partition's reset held
       (the first in ``u_part0`` at 14,105 ps, in the first RESTORE) and fail. The G7
       netlist gives none and passes 12 of 12
   * - G7 netlist against the patched RTL (``make eco-g7-equiv``, and sign-off's
       ``equiv``)
     - equivalent. The same netlist against the release 1.3 RTL is found not
       equivalent, as it must be
