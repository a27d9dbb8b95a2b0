Protocol and performance models
===============================

Two models back the bypass buffer and bank rules before the partition RTL is written.
A Murphi model checks, cycle by cycle, that the buffer, the banks, the arbiter, the
load returns and the scoreboard never lose or reorder a value and never hang. A
cycle-level performance model in Python shows what the same rules give in operations
per cycle. ``make model`` runs both (``model/model.mk``). It installs nothing, so
``rumur`` (Debian package rumur) must be present.

Protocol model
--------------

``model/orf_buffer.m`` holds one partition and the parts of the top that talk to it.
The partitions run in lockstep on the same packets, so one stands for all four. Every
clock edge is one rule, and the rule computes the next state of every stage from the
current one, exactly as the registers do. The rules that read the buffer's state in one
cycle and change it later are therefore modelled with their real delays: P3 matches
tags, P5 allocates, F4 writes four edges later, and a write-back is granted in the cycle
in which the arbiter picks it.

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
     - 3
   * - instruction queue and its credits
     - 6
     - 2
   * - load-store queue
     - 4
     - 1 (2 with stores)
   * - load-return buffer in the top, load-return queue in the partition
     - 64, 4
     - 1, 1
   * - FMA stages, scoreboard release after dispatch
     - 4, 2 edges
     - 4, 2 edges
   * - bank sources per operation
     - 3
     - 2 (A and C)

With two banks, registers 0 of warp 0 and 1 of warp 1 share bank 0, and the other two
share bank 1, so reads, write-backs and load returns of different registers meet at one
bank. The buffer can hold at most one entry per register, because a dispatch and a
load return drop every older entry with their tag. With four registers the buffer must
therefore have fewer than four entries to fill at all, and three is the largest size
at which it does. The two thresholds are kept as the rules state them: the buffer is
full when a dispatch finds no entry that is free or holds its own destination, and
early write-backs run while at most one entry is free. At full size these fire with four
and three written entries beside the four reserved ones. In the model they fire with
between zero and three reserved entries, so both the forced write-back and the early
write-back meet reads of the same bank in every timing.

At full size four reservations never fill eight entries, so a dispatch always finds a
free entry or a written one to force out. With three entries all can be reserved at
once, and the model then lets the dispatch wait in P5. That wait is the only stall in
the model that the microarchitecture does not state.

The program is chosen as it issues. Each clock rule may issue any legal operation whose
sources and destination are not pending and for which the top holds a credit, or none.
Holding an operation at T1 is the same as issuing nothing for some cycles, so this
covers every program and every hold. Legal means that no source reads a register after
its last read and before it is written again. ``lsu_ready`` is chosen freely every cycle,
and each load that has left on the load-store port may return at any later cycle, in
any order.

Values are kept for one register only, which is enough because swapping the warps, the
registers or both maps every register onto every other and keeps the bank sharing. Each
FMA result and each load return for that register takes either of two values, so a
stale copy differs from the newest one on some path.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - a read returns the newest value
     - every source, from the buffer or a bank, is compared with the value of the
       newest writer that has dispatched or returned. A read of a register whose older
       load has left P5 but not yet been written is an error of its own
   * - no entry is duplicated
     - invariant: no two entries that are not free hold the same register
   * - nothing is lost
     - invariant: whenever the pipeline is empty and no load is outstanding, every
       live register's entry or, if it has none, its bank holds the newest value
   * - no stale write-back
     - covered by the two checks above, since a write-back of a dropped entry leaves an
       older value in the bank
   * - unexpected messages
     - errors: a dispatch report for a register that is not pending or that waits for
       a load, a return report with no load, a load beat with no load, an F4 write into
       an entry that is not reserved, a drop of a reserved entry, a P3 match on an
       unwritten entry, an overflow of the instruction, load-store or load-return
       queue, and a credit count that does not match the queue
   * - no deadlock
     - Rumur's stuttering check: a state in which no rule changes anything is an
       error. A hung pipeline stops issue once its credits are used, so it ends in
       such a state

Results
~~~~~~~

``make model`` runs the model with four threads and fails on an error, a deadlock or a
run past 300 s (``MODEL_TIMEOUT``).

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - rules fired
     - time
     - result
   * - FMA traffic: loads and stores off, sources A and C of one register (the
       configuration in the repository)
     - 3,405,001
     - 16,066,815
     - 553 s
     - no error, no deadlock
   * - with loads, stores and sources of two registers
     - more than 7,600,000 explored, not finished
     -
     - stopped at 290 s
     - no error in the part explored
   * - with loads, buffer of 2 entries, no stores
     - more than 1,500,000 explored, not finished
     -
     - stopped at 280 s
     - no error in the part explored

Times were taken on the shared 15-core machine with a load average of 12 to 30. At the
heaviest load the configuration in the repository took 553 s, past the 300 s limit, so
``make model`` times out on a busy machine. It must be cut further if that recurs. The configuration in the repository is
set with the constants ``LOADS``, ``STORES``, ``MIXED_SOURCES`` and ``LSQ_DEPTH`` at the
top of the model. It leaves out load returns, the load-return buffer and queue and
rule 5 drops, stores, and operations whose A and C read two different registers. The
larger runs exercised those parts for several million states without an error, but did
not finish, so their results are partial.

A livelock, in which states keep changing without the pipeline draining, is not
caught. A liveness property for it (the pipeline can always drain) was tried, but
Rumur's liveness pass had not finished after several minutes on the explored states.

The model also leaves out the uniform registers and the register port (T1 only), the
skid buffer in T0, the issue packet's value sources, the FMA arithmetic, the power
controller and resets, and more than one partition.

Counterexamples and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model as written found no fault in the rules. While it was built, two faults of
the model itself were found and fixed: a T1 check that saw a scoreboard release in the
same cycle, and a collector that kept fields of sources already read. To see that the
checks bite, the model was also run with the scoreboard releasing an FMA destination
one edge after dispatch instead of two. Each case below is a directed test for the
testbench. Registers are given as warp:register.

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

The first test comes from the release-timing run, which failed after 157,548 states
(42 s, one thread) on a trace of nine cycles: the dependent FMA reached P3 while its
source's entry was still reserved, one edge before F4 wrote it. The others cover the
drops, the forced write-back and the load path, whose interleavings the model explores
only in the partial runs.

Decisions
~~~~~~~~~

Writing the model needed the rules below, which the microarchitecture did not state.
They are part of the specification.

1. The scoreboard clears an FMA or MOV destination at the second edge after the
   dispatch edge. A dependent operation then reaches P3 in the cycle that starts with
   the result's buffer write. Cleared one edge earlier, the dependent matches the entry
   before its result is written.
2. A load destination is cleared at the edge after the partitions report the return
   written.
3. While the operation in P4 cannot move into P5, the P3 operation holds: it makes no
   bank request and matches no tag.
4. In every P3 cycle each source not yet read is matched again. A hit is taken at the
   end of that cycle, so a later source can be read before an earlier one that waits
   for its bank.
5. A dispatch counts an entry that holds its own destination as free, drops it and may
   take it. It forces a write-back only when no entry is free or holds its destination.
6. At most one write-back is granted per cycle, forced or early, and it is always the
   oldest written entry. The early write-back's free count is taken at the start of
   the cycle.
7. An entry taken by a dispatch is reserved for it, even when a last read, a
   write-back or a drop frees the entry's old contents in the same cycle.
8. A dispatch to the load-store queue counts the free entries at the start of the
   cycle.
9. The top sends the oldest buffered return first. A return in the input register goes
   straight to the partitions only when the load-return buffer is empty and a credit
   is held, and otherwise is written into the buffer in the same cycle.

Performance model
-----------------

``model/perf.py`` runs the full-size pipeline cycle by cycle: the T0 skid buffer, the T1
scoreboard with uniform-SRAM holds and the partition credit, the six-entry instruction
queue, P3 with one access per bank per cycle in the arbiter's order, P4, P5 with buffer
allocation and the load-store queue, F1 to F4, forced and early write-backs, the
load-store output stage, the LSU, and the top's return path with the direct route and
the load-return buffer. Scoreboard releases follow the Latency section of the interface
specification. It uses the standard library only and runs in about 8 s.

Three switches restore the rules that the design review replaced:

.. list-table::
   :header-rows: 1

   * - switch
     - old rule
   * - ``old_threshold``
     - early write-back while fewer than four entries are free
   * - ``old_forced``
     - a full buffer's forced write-back frees its entry at the grant, so the waiting
       dispatch goes a cycle later, and there is no early write-back of rule 4
   * - ``old_return``
     - every return is written into the single-port load-return SRAM and read back,
       one access per cycle

The workloads are the sustained workload, uncorrelated FMAs with three bank sources at
random registers whose results are never read, a 16-warp loop of a load and an FMA that
uses it (loads return 20 or 4 cycles after their beat), and FMAs whose three bank
sources fall in three different banks and whose result goes to the fourth. The table
gives 20,000 cycles after 2,000 of warm-up.

.. list-table::
   :header-rows: 1

   * - workload
     - rules
     - IPC
     - bank accesses per op
     - forced per op
     - early per op
     - bank accesses per cycle, each bank
   * - sustained
     - current
     - 0.963
     - 1.27
     - 0
     - 0.09
     - 0.30 to 0.31
   * - sustained
     - old threshold
     - 0.890
     - 1.91
     - 0
     - 0.50
     - 0.43
   * - uncorrelated
     - current
     - 0.546
     - 4.00
     - 0.35
     - 0.64
     - 0.54 to 0.55
   * - uncorrelated
     - old forced
     - 0.455
     - 3.97
     - 0.97
     - 0
     - 0.45
   * - uncorrelated
     - old threshold and forced
     - 0.544
     - 4.00
     - 0.20
     - 0.80
     - 0.54 to 0.55
   * - load loop, LSU 20 cycles
     - current
     - 0.569
     - 2.50
     - 0.17
     - 0.33
     - 0.36
   * - load loop, LSU 20 cycles
     - old return
     - 0.508
     - 2.50
     - 0.03
     - 0.47
     - 0.32
   * - load loop, LSU 4 cycles
     - current
     - 0.766
     - 2.50
     - 0.28
     - 0.22
     - 0.48
   * - load loop, LSU 4 cycles
     - old return
     - 0.674
     - 2.50
     - 0.05
     - 0.45
     - 0.42
   * - three banks
     - current
     - 0.667
     - 4.00
     - 1.00
     - 0
     - 0.67
   * - three banks
     - old threshold and forced
     - 1.000
     - 4.00
     - 0
     - 1.00
     - 1.00

The sustained workload reaches 0.96. Its FMA reads one bank register, takes its chain
operand from the buffer and leaves its result there for the warp's next operation, so
it needs about 1.3 bank accesses per operation. With the old threshold the results are
written back early and read from the banks again, which costs 1.9 accesses per operation
and brings it down to 0.89. The design review's figure of about four accesses per FMA
holds for FMAs with three bank sources, and the uncorrelated and three-bank rows show
exactly four.

On uncorrelated traffic the same-cycle hand-over of rule 3 is worth 0.09 (0.455 against
0.546). Both figures are below the review's 0.61 to 0.73, because P3 serves one
operation at a time: three random bank sources alone need 1.69 cycles on average, which
bounds the rate at 0.59 whatever the write-back rules are.

The direct return path gains 0.06 to 0.09 on the load loop. Its absolute rate is set by
the load-to-use time, since a warp's use comes 16 slots after its load and issue is in
order. With 20-cycle returns every use waits. The review's 0.67 to 0.84 through the SRAM
matches the 4-cycle case (0.674).

Open points
~~~~~~~~~~~

The three-bank workload runs at 0.667 under the current rules and at 1.0 under the old
threshold. Its results are never read, so every one must be written back, and the banks
are busy with reads in three cycles of four. Early write-backs wait until at most one
entry is free and then find their bank taken, so every dispatch forces a write-back,
which takes first priority and delays a read by a cycle. With early write-backs starting
at two free entries the model gives 1.0 on this workload and 0.937 on the sustained one.
The threshold is a trade between these two workloads and is left to the
microarchitecture.
