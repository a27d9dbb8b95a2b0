Protocol and performance models
===============================

Two Murphi models check the bypass buffer, the banks and the load path before the
partition RTL is written, and a cycle-level performance model in Python shows what the
same rules give in operations per cycle. The pipeline model follows one partition cycle
by cycle under FMA and MOV traffic, and also checks the latency bound. The load-path
model treats the load path as messages between the top, the partition and the
load-store unit, with no timing at all. ``make model`` builds and runs both, the
pipeline model at two buffer sizes, and the performance model, and ``make model-faults``
runs each model with a planted fault and expects an error (``model/model.mk``). Neither
target installs anything, so ``rumur`` (Debian package rumur) must be present.

Both models keep ghost state beside the design's own: the newest value of each
register in program order, and which registers are dead after a last read. They check
the same properties.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - a read returns the newest value
     - every source, from the buffer or a bank, is compared with the newest writer's
       value. A read of a register whose load has left P5 but is not yet written is an
       error of its own
   * - no entry is duplicated
     - invariant: no two entries that are not free hold the same register
   * - nothing is lost, no stale write-back
     - invariant: whenever the pipeline is empty, every live register's entry or, if it
       has none, its bank holds the newest value. A write-back of an older value over a
       newer one fails this check or the next read
   * - unexpected messages
     - assertions, listed with each model below
   * - no deadlock
     - Rumur's stuttering check: a state in which no rule changes anything is an error.
       A hung pipeline stops issue once its queue or credits are used, so it ends in
       such a state

Pipeline model
--------------

``model/orf_pipeline.m`` holds one partition and the parts of the top that talk to it.
The partitions run in lockstep on the same packets, so one stands for all four. Every
clock edge is one rule, which computes the next state of every stage from the current
one as the registers do. P3 matches tags and requests banks, P4 brings bank data into
the collector, P5 allocates a buffer entry, F4 writes it four edges later, and the
scoreboard clears the destination at the second edge after the dispatch edge. An
operation whose last P3 cycle makes no bank read is complete at the end of that cycle
and skips P4, as in the RTL.

.. list-table::
   :header-rows: 1

   * - part
     - full size
     - model
   * - warps, registers per warp
     - 16, 64
     - 2, 2
   * - banks
     - 4, bank (r + w) mod 4
     - 2, bank (r + w) mod 2
   * - bypass buffer entries
     - 8
     - 3, and 2 in a second run
   * - instruction queue and its credits
     - 6
     - 2
   * - collector slots
     - 2
     - 2 (P4 and P5)
   * - FMA stages, scoreboard release after dispatch
     - 4, 2 edges
     - 4, 2 edges
   * - bank sources per operation
     - 3
     - 2 (A and C, of one register)
   * - operations
     - FMA, MUL, ADD, MOV, LOAD, STORE
     - FMA, and MOV as an FMA with source A only
   * - latency bound, from the port register to the FMA inputs
     - 7 edges
     - 6 edges

With two banks, register 0 of warp 0 and register 1 of warp 1 share bank 0, and the
other two share bank 1, so reads and write-backs of different registers meet at one
bank. The buffer holds at most one entry per register, because a dispatch drops every
older entry with its tag, so with four registers it must have fewer than four entries
to fill at all. Three is the largest size at which it does. A dispatch forces a
write-back when it finds no free entry, and early write-backs run while at most one
entry is free. Both take the candidate of the microarchitecture's rule 3, the oldest
written entry outside the banks that the P3 operation still reads, or the oldest
written entry when every written entry lies in those banks. At full size these fire
with four reserved entries beside four written ones, and in the model with anywhere
from none to three reserved, so both kinds of write-back meet reads of the same bank in
every timing.

At full size four reservations never fill eight entries, so a dispatch always finds a
free entry or a written one to force out. With three entries all can be reserved at
once, and the model then lets the dispatch wait in P5. That wait is the only stall in
the model that the microarchitecture does not state, and the operations held up behind
it are not held to the latency bound.

The latency bound is checked as the interface specification states it. Each operation
counts its edges from the port register, which it leaves at the issue register's edge,
since the model issues an operation only when T1 lets it go. It is held to the bound if
P3 was empty in the cycle before it entered the queue, and it drops out if it finds no
free entry in P5. An invariant fails when such an operation is still short of the FMA
inputs at edge 6. That is the full-size 7 less one, because the model's operations
have two bank sources, so their own conflicts add one edge at most, not two. A forced
write-back that takes one of their banks therefore breaks the bound here just as it
does at full size.

With three entries and the model's two queue credits, which let at most two operations
issue in three cycles, a full buffer never meets an operation that reads on its own in
P3, so review case S5 cannot arise. It can with two entries (and with one), so
``make model`` also runs the model with ``ENTRIES`` set to 2 in a copy, and that run is
the one that holds rule 3 to the bound. The three-entry run keeps the other checks at
the size they were written for.

The program is chosen as it issues. Each clock rule may issue any legal operation whose
sources and destination are not pending and for which the top holds a credit, or none.
Holding an operation at T1 is the same as issuing nothing for some cycles, so this
covers every program and every hold. Legal means that no source reads a dead register.
Values are kept for one register only, which is enough because swapping the warps, the
registers or both maps every register onto every other and keeps the bank sharing. Each
FMA result for that register takes either of two values, so a stale copy differs from
the newest one on some path.

Beyond the common checks, these are errors in the pipeline model: a dispatch report for
a register that is not pending, an F4 write into an entry that is not reserved, a drop
of a reserved entry, a P3 match on an unwritten entry, a dispatch with an operand
missing, an overflow of the instruction queue, a credit count that does not match the
queue, and an operation held to the latency bound that misses it.

The model leaves out loads, stores and load-return writes (the load-path model covers
them), operations whose A and C read two different registers, the third bank source, the
uniform registers and the register port (T1 only), the T0 skid buffer, the value sources
of the issue packet, the FMA arithmetic, the power controller and resets, and more than
one partition. The latency bound therefore rests on the interface specification's
argument, not on the model, for uniform reads and the register port at T1, for load-
return writes, which come after P3 reads at every bank, and for loads and stores, which
take their load-store credits at T1 and never wait for room at dispatch. Two-register
sources were tried and had passed 2.9 million states without an error when they were
stopped at 77 s, far from done.

Case L1 of *Elko-ORF design review* concerned loads and stores, which the model does
not hold. It cannot show the remaining case L2 either, so it has no planted fault for
the write-back candidate. With two queue credits no three operations issue back to
back, so an operation never starts P3 in the slot that a forcing dispatch frees, and at
two entries an operation that meets a fully reserved buffer drops out of the bound.
The candidate does change what the model explores. The two runs reach 4,059,299 and
2,313,574 states, against 4,059,087 and 2,304,610 when every write-back takes the
oldest written entry, and no check fails under either rule.

We also ran scratch copies in which an older operation that leaves P3 at the arrival
edge counts as an empty queue, as the testbench reads condition 2. At two entries they
passed with either candidate (2,372,670 and 2,369,632 states), and at two entries with
three queue credits they passed with the old candidate (5,951,064 states in 218 s).
The case does arise with three credits, but the two dispatches ahead of the operation
then hold both entries, so the one right ahead of it finds every entry reserved and the
operation drops out of the bound. At three entries and three credits the old candidate
ran for 600 s and about 13 million states without an error and was stopped.

Load-path model
---------------

``model/orf_loads.m`` follows every load as a message, from issue through the
load-store queue, the load-store unit, the top's input register and load-return buffer,
the partition's load-return queue and the bank write, to the return report that clears
the scoreboard and returns the credit. Each step of each unit is a rule of its own and
any enabled rule may fire next, so the model has no clock. The load-store unit returns
outstanding loads in any order. FMA traffic runs beside the loads: dispatches allocate
buffer entries with rule 1 drops and forced write-backs, results are written in any
order, and early write-backs run while at most one entry is free. Bank accesses are
single steps in any order, which covers every order the arbiter can choose.

.. list-table::
   :header-rows: 1

   * - part
     - full size
     - model
   * - warps, registers
     - 16, 64
     - 1, 3
   * - bypass buffer entries
     - 8
     - 2
   * - instruction queue
     - 6
     - 2
   * - load-store queue
     - 6 beats
     - 1 load
   * - top input register, load-return buffer
     - 1, 64
     - 1, 1
   * - load-return queue and its credits
     - 4
     - 1
   * - sources per operation
     - 3
     - 1 (the address of a load, source A of an FMA)

Three registers give two returns that pass each other and a third register whose
buffer entry is forced out while they are under way. One entry in each queue is enough
for a return to go straight on while another waits in the load-return buffer.

Values are kept for every register as one bit that flips with each write in program
order, at the FMA's dispatch or at the return's bank write. An older copy therefore
differs from the newest one by one write, which is the case every stale-value fault
produces first.

Beyond the common checks, these are errors in the load-path model: a load dispatched
twice, a beat or a bank write for a register with no load at that point, a return
report for a register that is not pending, a return sent without a credit, a credit
returned above the queue size, a message written into a full queue, an F4 write into an
entry that is not reserved, and a drop of a reserved entry by a dispatch or a return.

The model releases an FMA destination when its result is written, not two edges after
dispatch. The pipeline model checks the real release time, and a load to the same
register reaches the instruction queue no earlier than the edge of the write, so it
never meets the reserved entry. The model leaves out stores, whose beats return
nothing, the order of beats on the load-store port, the RTL's pause of ``lr_ready``
while the load-return buffer drains, and livelocks in which a return waits for a bank
that reads keep busy.

A load in the model waits at dispatch while its one-entry queue is taken, where the
design holds it at T1 until the load-store credits cover its beat. That adds orders of
events and removes none. Forced and early write-backs in this model still take the
oldest written entry. The design may now write a younger entry back first, which the
pipeline model covers under FMA traffic and this model does not.

Results
-------

Both models are compiled with ``-O2 -mcx16`` and run with four threads, unpacked
states and stuttering deadlock detection. Each run compiles a copy under ``model/`` in
the build folder, with its settings made in the copy. ``make model`` fails on an error,
a deadlock, a run past 300 s (``MODEL_TIMEOUT``), a log without ``No error found``, or a
setting that matches no constant of the model. The figures below are those of ``make
model`` at commit fb22868, whose models are the current ones.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - pipeline
     - 4,059,299
     - 17,274,758
     - 129 s
     - no error, no deadlock
   * - pipeline, two entries
     - 2,313,574
     - 9,601,626
     - 70 s
     - no error, no deadlock
   * - load path
     - 4,910,112
     - 18,172,536
     - 24 s
     - no error, no deadlock

Times were taken on the shared 15-core machine at load averages from 18 to 22, where
the whole of ``make model`` took 275 s, compilation and the performance model included. A
second ``make model`` at commit b4b2f0c, on a fresh install of the model checker, gave
the same states and rules in 140, 80 and 27 s, and 301 s in all.
With every write-back taken from the oldest written entry, the two pipeline runs took
135 and 72 s at load averages from 5 to 8. Before the latency bound, the three-entry
run had 3,964,241 states and took 107 to 120 s, and the whole target 146 to 166 s. The
earlier single model, in the same FMA-only configuration, had one rule per combination
of opcode, sources and ``lsu_ready`` and packed states, and took 553 s for 3.4 million
states. With six times fewer rule instances per state it took 143 s, and with unpacked
states 101 s.

A livelock, in which states keep changing without the pipeline draining, is not
caught. Rumur's liveness pass had not finished after several minutes on the earlier
model, so no liveness property is kept.

Planted faults
~~~~~~~~~~~~~~

Each fault is a boolean constant of its model, false in the repository. ``make model-
faults`` sets one at a time in a copy, with ``ENTRIES`` at 2 for ``FORCED_OVER_READ``,
and fails unless that run reports an error within 300 s. Rumur searches breadth first,
so the traces are short. With four threads the state count at the first error, and in
one case which check fires first, change from run to run. The table gives one run of
the whole target, which took 132 s at load averages from 18 to 22.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - fault
     - first error
     - states
     - time
     - trace
   * - ``NO_RESULT_DROP``
     - pipeline
     - a dispatch keeps older entries with its tag (no rule 1 drop)
     - two entries hold one register
     - 705,863
     - 13 s
     - 10 steps
   * - ``FREE_OVER_RESERVE``
     - pipeline
     - a free in the same cycle overrides the dispatch's reservation
     - F4 result lost its entry
     - 1,578,145
     - 33 s
     - 13 steps
   * - ``EARLY_RELEASE``
     - pipeline
     - the scoreboard clears an FMA destination one edge after dispatch
     - P3 matched an entry whose result is not written
     - 67,581
     - 1 s
     - 8 steps
   * - ``FORCED_OVER_READ``
     - pipeline, two entries
     - the forced write-back goes ahead of the reads of a P3 operation that reads on its
       own, as before review case S5
     - an operation held to the bound misses it
     - 651,627
     - 12 s
     - 13 steps
   * - ``NO_RETURN_DROP``
     - load path
     - a return written to its bank keeps the buffer entry of its register (no rule 5
       drop)
     - value lost when drained, or a stale value read from the buffer
     - 76,064
     - below 1 s
     - 18 steps
   * - ``EARLY_LOAD_CLEAR``
     - load path
     - the return is reported when the top sends it, before the bank write
     - load return written with no load outstanding
     - 4,897
     - below 1 s
     - 11 steps
   * - ``LOST_RETURN_CREDIT``
     - load path
     - the top does not get its load-return credit back
     - deadlock
     - 2,992,216
     - 11 s
     - 27 steps

With three entries ``FORCED_OVER_READ`` is not caught: the run matches the correct
model state for state, because the case cannot arise at that size. Its trace at two
entries is review case S5 at the model's size. An FMA to 1:1 dispatches with both
entries taken, a reserved 0:0 and a written 0:1 in bank 1. The written entry lies in
the P3 operation's bank, but it is the only one, so it is the candidate and is forced
out. In that cycle ``FMA 1:0 = 1:0 * ... + 1:0`` is alone in P3 with both sources in
bank 1, loses its first read to the write-back, and reaches P5 a cycle late.

The ``NO_RETURN_DROP`` trace is the directed test "load over a buffered value" below.
An FMA result for r0 is left unread in the buffer, a load to r0 returns and is written
to the bank, and the old entry survives beside it. A read of r0 then hits the old
entry, or, with no read, the drained pipeline holds it in place of the load data.

Counterexamples and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models as written found no fault in the rules. While they were built, faults of the
models themselves were found and fixed: a T1 check that saw a scoreboard release in the
same cycle, a collector that kept fields of sources already read, and a load whose
address source is its own destination, which is legal and was first flagged as a read
ahead of its own return. Each case below is a directed test for the testbench.
Registers are given as warp:register.

.. list-table::
   :header-rows: 1

   * - test
     - program and stimulus
     - check
   * - dependent read on the write edge
     - ``FMA 0:5 = 0:4 * u0 + 0:6``, then at once ``FMA 0:7 = 0:5(last) * u1 + 0:6``,
       with 0:5 holding a different old value in its bank
     - the second FMA issues 7 edges after the first, its P3 cycle starts at the
       first result's buffer write, and it uses the new value of 0:5
   * - last read during a forced write-back
     - fill all eight entries with unread results of eight registers, then issue an
       FMA whose A is the oldest of them with its last-read mark, followed one cycle
       later by an FMA to a ninth register
     - the ninth result is written and read correctly, the oldest register is
       written back once, and nothing else changes in the banks
   * - load over a buffered value
     - ``FMA 1:9 = ...`` left unread in the buffer, then ``LOAD 1:9``, then buffer
       pressure from eight other results, then ``FMA 1:10 = 1:9 * u0 + 1:11``
     - 1:10 uses the load data, and the bank of 1:9 is never written with the FMA
       result after the return
   * - two writers of one register
     - ``FMA 2:3 = ...`` unread, then ``FMA 2:3 = ...`` again, then buffer pressure,
       then a read of 2:3
     - the read returns the second result, and only one write of 2:3 reaches the
       bank
   * - returns out of order into one bank
     - loads to 3:0 and 3:4 (both in bank 3), returned in the opposite order on
       consecutive cycles while P3 reads bank 3 every cycle
     - both are written one per cycle in arrival order after the reads, and their
       dependents issue within 6 edges of the return once the bank is free
   * - forced write-back under a lone P3 operation
     - fill all eight entries with unread results, every one in bank 0, then an FMA
       to one of the buffered registers, whose dispatch finds the buffer full and also
       drops that register's entry (rule 1), then an idle cycle and
       ``FMA 0:4 = 0:0 * 0:8 + 0:12`` (three sources in bank 0, none buffered)
     - the second FMA reaches the FMA inputs 7 edges after it enters the port
       register, and the first dispatches in the cycle after the third read of bank 0

The first test comes from the ``EARLY_RELEASE`` run, whose trace is a dependent FMA
that reaches P3 while its source's entry is still reserved, one edge before F4 writes
it. The third comes from the ``NO_RETURN_DROP`` run. The second and fourth cover the
cases that the ``FREE_OVER_RESERVE`` and ``NO_RESULT_DROP`` runs break, and the last
one comes from the ``FORCED_OVER_READ`` run.

Decisions and the RTL
~~~~~~~~~~~~~~~~~~~~~

Writing the models needed the rules below, which the microarchitecture did not state.
We checked each against the partition and top RTL (``orf_part``, ``orf_bypass_tags``,
``orf_arbiter``, ``orf_collector``, ``orf_lr_queue``, ``orf_lsu_queue``,
``orf_scoreboard``, ``orf_sequencer`` and ``orf_lr_path``) and ran the partition's unit
test (9 passed, 0 failed). Where the RTL differs, the models now follow the RTL unless
the text says otherwise.

.. list-table::
   :header-rows: 1

   * - decision
     - RTL
   * - 1. The scoreboard clears an FMA or MOV destination at the second edge after the
       dispatch edge. A dependent operation then reaches P3 in the cycle that starts
       with the result's buffer write. Cleared one edge earlier, the dependent matches
       the entry before its result is written.
     - Matches. ``disp_valid`` is registered at the dispatch edge D, the sequencer
       registers it at D + 1 and the pending bit clears at D + 2.
   * - 2. A load destination is cleared at the edge after the partitions report the
       return written.
     - Differs by one edge. ``lr_credit`` rises at the bank-write edge W, the sequencer
       registers it at W + 1 and the pending bit clears at W + 2, so the dependent
       issues at W + 3. A later release is safe, and it still meets the interface
       bound of 6 edges from acceptance to the dependent's issue when the bank is
       free. The load-path model has no timing, so it is unaffected.
   * - 3. While the operation in P4 cannot move into P5, the P3 operation holds: it
       makes no bank request and matches no tag.
     - Differs in form, not in effect. The RTL has two collector slots used in turn, and
       P3 starts an operation only when its slot is free or dispatches in that cycle.
       Once started, P3 keeps reading even while P5 waits. In the model P3 is held
       exactly when both slots are taken, and a started operation always has a slot,
       so the two agree. The RTL also marks an operation complete at the end of its
       last P3 cycle when that cycle reads no bank, so it skips P4. The model did not,
       and now does.
   * - 4. In every P3 cycle each source not yet read is matched again. A hit is taken
       at the end of that cycle, so a later source can be read before an earlier one
       that waits for its bank.
     - Matches. Every source not yet done is matched in every P3 cycle.
   * - 5. A dispatch counts an entry that holds its own destination as free, drops it
       and may take it. It forces a write-back only when no entry is free or holds its
       destination.
     - Differs. The RTL forces a write-back whenever no entry is free, even when one
       holds the dispatch's own destination, and drops that entry under rule 1 in the
       same cycle. The extra write puts an older value of the destination into its
       bank, which the new result overwrites or which dies with a last read, so it is
       harmless. It costs one bank write, only when eight entries are taken. Both
       models now follow the RTL.
   * - 6. At most one write-back is granted per cycle, forced or early, and it is always
       the candidate of rule 3: the oldest written entry outside the banks that the P3
       operation still reads, or the oldest written entry when every written entry lies
       in them. The early write-back's free count is taken at the start of the cycle.
     - Matches. ``orf_bypass_tags`` has one write-back candidate, chosen with the
       ``avoid_bank`` mask that ``orf_part`` builds from the queue head's registered
       bank numbers and ``p3_done``, and the early request uses the free count of the
       registered valid bits.
   * - 7. An entry taken by a dispatch is reserved for it, even when a last read, a
       write-back or a drop frees the entry's old contents in the same cycle.
     - Matches. Allocation has priority over every release in the same cycle.
   * - 8. A dispatch to the load-store queue counts the free entries at the start of
       the cycle.
     - Matches. ``room_one`` and ``room_two`` come from the registered count, so a pop
       in the same cycle is not counted. With the sequencer's load-store credits the
       check never fails.
   * - 9. The top sends the oldest buffered return first. A return in the input
       register goes straight to the partitions only when the load-return buffer is
       empty and a credit is held, and otherwise is written into the buffer in the
       same cycle.
     - Matches in order, differs in timing. The choice is made at the edge at which
       the return is accepted, and a buffered return goes back through the input
       register on its way out. While returns wait in the buffer and a credit is free,
       ``lr_ready`` is 0, so the buffer drains before the port takes more. Returns
       for different registers may be written in any order, so neither difference
       matters for correctness. The model lets the input register wait, which covers
       the RTL's order.
   * - 10. A dispatch that needs a forced write-back waits while the P3 operation can
       read without that dispatch and has a source not yet collected in the
       write-back's bank, a buffer hit included. In the model that operation can read
       without the dispatch when the two collector slots are not both taken.
     - Matches. ``orf_part`` waits on ``forced_blocked``, built from the queue head's
       bank numbers, ``p3_done``, ``p3_started`` and ``slot_busy``. A started operation
       always holds a slot, so "started or its slot free" in the RTL is "not both
       slots taken" in the model, as in decision 3.

Performance model
-----------------

``model/perf.py`` runs the full-size pipeline cycle by cycle: the T0 skid buffer, the T1
scoreboard with uniform-SRAM holds, the partition credit and the load-store credits,
the six-entry instruction queue, P3 with one access per bank per cycle in the arbiter's
order, P4, P5 with buffer allocation and the six-beat load-store queue, F1 to F4,
forced and early write-backs, the load-store output stage, the LSU, and the top's
return path with the direct route and the load-return buffer. Scoreboard releases
follow the Latency section of the interface specification, and a load-store credit
comes back at the edge at which its beat leaves the queue, as in the RTL. It uses the
standard library only and runs in about 20 s.

Six switches restore rules that the design review replaced, and one tries another
rule. The queue depth is a setting of its own (``lsq_depth``, 6 unless a row says 4 or 8).

.. list-table::
   :header-rows: 1

   * - switch
     - rule
   * - ``old_threshold``
     - early write-back while fewer than four entries are free
   * - ``old_forced``
     - a full buffer's forced write-back frees its entry at the grant, so the waiting
       dispatch goes a cycle later, and there is no early write-back of rule 4
   * - ``old_return``
     - every return is written into the single-port load-return SRAM and read back,
       one access per cycle
   * - ``forced_first``
     - a full buffer's forced write-back goes ahead of the P3 reads in every case, as
       before review case S5
   * - ``old_candidate``
     - every write-back takes the oldest written entry, whatever banks the P3
       operation reads, as before review case L2
   * - ``no_credits``
     - loads and stores issue without load-store credits and wait in P5 for room in
       the queue, as before review case L1
   * - ``early_oldest``
     - early write-backs take the oldest written entry, and forced ones the candidate
       of rule 3

The workloads are the sustained workload, uncorrelated FMAs with three bank sources at
random registers whose results are never read, a 16-warp loop of a load and an FMA that
uses it (loads return 20 or 4 cycles after their beat), FMAs whose three bank sources
fall in three different banks and whose result goes to the fourth, and store bursts, in
which four stores with address and data in two banks alternate with four FMAs that
keep their chains in the buffer. The table gives 20,000 cycles after 2,000 of warm-up.
Load-store waits count the cycles in which a load or store in P5 finds too little
room in its queue.

.. list-table::
   :header-rows: 1

   * - workload
     - rules
     - IPC
     - bank accesses per op
     - forced per op
     - early per op
     - load-store waits per op
     - bank accesses per cycle, each bank
   * - sustained
     - current
     - 0.951
     - 1.32
     - 0
     - 0.11
     - 0
     - 0.31 to 0.32
   * - sustained
     - old candidate
     - 0.962
     - 1.27
     - 0
     - 0.09
     - 0
     - 0.30 to 0.31
   * - sustained
     - early oldest
     - 0.962
     - 1.27
     - 0
     - 0.09
     - 0
     - 0.30 to 0.31
   * - sustained
     - 4-beat queue
     - 0.940
     - 1.33
     - 0
     - 0.12
     - 0
     - 0.31
   * - sustained
     - no credits, 4-beat queue
     - 0.952
     - 1.32
     - 0
     - 0.11
     - 0
     - 0.31 to 0.32
   * - sustained
     - forced first
     - 0.951
     - 1.32
     - 0
     - 0.11
     - 0
     - 0.31 to 0.32
   * - sustained
     - old threshold
     - 0.807
     - 2.32
     - 0
     - 0.62
     - 0
     - 0.46 to 0.47
   * - sustained
     - old threshold and forced
     - 0.807
     - 2.32
     - 0
     - 0.62
     - 0
     - 0.46 to 0.47
   * - uncorrelated
     - current
     - 0.592
     - 3.99
     - 0.07
     - 0.92
     - 0
     - 0.58 to 0.60
   * - uncorrelated
     - forced first
     - 0.591
     - 3.99
     - 0.07
     - 0.93
     - 0
     - 0.58 to 0.60
   * - uncorrelated
     - old candidate
     - 0.556
     - 3.99
     - 0.49
     - 0.50
     - 0
     - 0.55 to 0.56
   * - uncorrelated
     - early oldest
     - 0.588
     - 3.99
     - 0.47
     - 0.53
     - 0
     - 0.58 to 0.59
   * - uncorrelated
     - old forced
     - 0.487
     - 3.98
     - 0.98
     - 0
     - 0
     - 0.48 to 0.49
   * - uncorrelated
     - old threshold and forced
     - 0.592
     - 4.00
     - 0.01
     - 0.99
     - 0
     - 0.59 to 0.60
   * - load loop, LSU 20 cycles
     - current
     - 0.574
     - 2.50
     - 0.09
     - 0.41
     - 0
     - 0.36
   * - load loop, LSU 20 cycles
     - old return
     - 0.508
     - 2.50
     - 0
     - 0.50
     - 0
     - 0.32
   * - load loop, LSU 4 cycles
     - current
     - 0.771
     - 2.50
     - 0.12
     - 0.38
     - 0
     - 0.48
   * - load loop, LSU 4 cycles
     - old return
     - 0.674
     - 2.50
     - 0
     - 0.50
     - 0
     - 0.42
   * - load loop, LSU 20 cycles
     - no credits, 4-beat queue
     - 0.574
     - 2.50
     - 0.09
     - 0.41
     - 0
     - 0.36
   * - three banks
     - current
     - 1.000
     - 4.00
     - 0
     - 1.00
     - 0
     - 1.00
   * - three banks
     - forced first
     - 1.000
     - 4.00
     - 0
     - 1.00
     - 0
     - 1.00
   * - three banks
     - old candidate
     - 0.667
     - 4.00
     - 1.00
     - 0
     - 0
     - 0.67
   * - three banks
     - early oldest
     - 1.000
     - 4.00
     - 1.00
     - 0
     - 0
     - 1.00
   * - three banks
     - old threshold and forced
     - 1.000
     - 4.00
     - 0
     - 1.00
     - 0
     - 1.00
   * - store bursts
     - current
     - 0.667
     - 1.50
     - 0
     - 0
     - 0
     - 0.25
   * - store bursts
     - 8-beat queue
     - 0.889
     - 1.50
     - 0
     - 0
     - 0
     - 0.33
   * - store bursts
     - 4-beat queue
     - 0.572
     - 1.50
     - 0
     - 0
     - 0
     - 0.21
   * - store bursts
     - no credits, 4-beat queue
     - 0.800
     - 1.50
     - 0
     - 0
     - 0.25
     - 0.30

The sustained workload reaches 0.95. Its FMA reads one bank register, takes its chain
operand from the buffer and leaves its result there for the warp's next operation, so
it needs about 1.3 bank accesses per operation. With the old threshold the results are
written back early and read from the banks again, which costs 2.3 accesses per
operation and brings it down to 0.81. The design review's figure of about four accesses
per FMA holds for FMAs with three bank sources, and the uncorrelated and three-bank rows
show exactly four.

The write-back candidate of rule 3 costs the sustained workload 0.011 (0.951 against
0.962 with the old candidate). Its forced write-backs are rare, but its early ones now
often take a younger entry outside the P3 operation's bank, whose value the warp's next
operation would have read from the buffer. Buffer hits fall from 0.77 to 0.74 per
operation and bank accesses rise from 1.27 to 1.32. On traffic whose results must all
be written back the candidate gains: early write-backs find an idle bank outside the P3
operation's, so forced write-backs fall from 0.49 to 0.07 per operation on uncorrelated
traffic (0.592 against 0.556), and the three-bank workload runs at 1.0 instead of 0.667.

On uncorrelated traffic the same-cycle hand-over of rule 3 is worth 0.10 (0.487 against
0.592). Both figures are below the review's 0.61 to 0.73, because P3 serves one
operation at a time: three random bank sources alone need 1.69 cycles on average, which
bounds the rate at 0.59 whatever the write-back rules are. The current rules reach that
bound.

The wait of rule 3 for the P3 operation's banks (review case S5) leaves the sustained
workload at 0.951, because that workload forces no write-back, and moves uncorrelated
traffic by 0.001, since the candidate now seldom lies in the P3 operation's banks. The
rows marked forced first give the figures of the earlier rule.

The direct return path gains 0.07 to 0.10 on the load loop. Its absolute rate is set by
the load-to-use time, since a warp's use comes 16 slots after its load and issue is in
order. With 20-cycle returns every use waits. The review's 0.67 to 0.84 through the SRAM
matches the 4-cycle case (0.674).

The load-store credits with six-beat queues cost the sustained workload nothing that
the model can see (0.951 against 0.952 without credits and with the old four-beat
queue), and no load or store waits in P5 under them. Store bursts pay: they run at
0.667 against 0.800 without credits, because four stores need eight credits and the
fourth waits at T1, with the FMAs behind it, until two beats have left. Eight-beat
queues would give 0.889, but the partition's placed utilization then rose to 67%,
outside the floorplan's 63% with its 3 points of tolerance (run part-signoff-7). Credits
with four-beat queues would cost 0.01 on the sustained workload (0.940) and hold store
bursts to 0.572, because a credit is away for 5 to 7 edges.

Open points
~~~~~~~~~~~

The candidate serves early write-backs as well as forced ones, and that costs the
sustained workload 0.011. With early write-backs of the oldest written entry and the
candidate for forced write-backs only (``early_oldest``), the model gives 0.962 on the
sustained workload, 0.588 on uncorrelated traffic and 1.0 on the three-bank workload,
so it keeps the gains without the cost. The buffer would then need a second candidate
beside the one that rule 3's wait looks at. This is left to the microarchitecture.
