Elko-ORF microarchitecture
==========================

Elko-ORF is built as a top level (``elko_orf``) and four identical partitions
(``orf_part``, instances ``u_part0`` to ``u_part3`` from west to east). Each partition
holds ``LANES`` = 4 lanes, so partition p runs threads 4p to 4p+3. The top decodes and
issues operations, keeps the scoreboard and the uniform registers, buffers load returns
and runs the power controller. The partitions hold the register banks, the bypass
buffers, the operand collectors and the FMA lanes. All four partitions receive the same
issue packets and make the same bank decisions, so they stay in lockstep.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - T0
     - top
     - port register with a two-entry skid buffer, so that ``op_ready`` comes from a
       flip-flop; the uniform SRAM addresses of the head operation are presented here
   * - T1
     - top
     - scoreboard check of the bank sources and the destination, uniform read data,
       immediate selection, partition queue credit; loads the issue register. NOP and
       reserved opcodes are counted and dropped here
   * - P2
     - partition
     - the issue packet is written into the six-entry instruction queue
   * - P3
     - partition
     - head of the queue: tag match of each bank source against the bypass buffer,
       bank arbitration, SRAM address and enables; a buffer hit is selected into the
       collector at the end of P3
   * - P4
     - partition
     - SRAM read data through the bank-to-collector crossbar into the collector
   * - P5
     - partition
     - dispatch of the complete collector into the FMA input registers and the
       allocated buffer entry, or into the load-store queue
   * - F1 to F4
     - partition
     - FP32 fused multiply-add; F4's output register is the allocated buffer entry

Operations leave the instruction queue, collect operands and dispatch strictly in
order. Only one operation is in P3 at a time. It stays there until all its bank reads
have been granted, one read per bank per cycle. The collector has two slots used in
turn, and P3 starts an operation only when its slot is free or is dispatched in that
cycle. Once started, the operation keeps reading while P5 waits. An operation whose
last P3 cycle makes no bank read is complete at the end of that cycle and skips P4.

Issue packet
------------

The top rewrites every operation into one of four partition operations before it sends
it. MUL becomes FMA with C = -0.0 and ADD becomes FMA with B = +1.0. Every source that
the opcode does not read, and every uniform, immediate or reserved source, arrives as a
value source whose 32-bit value is already resolved. Only bank sources carry a register
number and a last-read mark.

Partition boundary
------------------

All partition pins are on its south edge. Outputs are driven from flip-flops and pass
through a clamp in the top. Inputs come from top flip-flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated copy of the main clock from the top's clock gate for this partition
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the power controller
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four scan chains
   * - ``iss_valid``
     - in
     - 1
     - an issue packet is present; the top sends one only while it holds a credit
   * - ``iss_op``
     - in
     - 3
     - 1 FMA, 4 MOV, 5 LOAD, 6 STORE
   * - ``iss_warp``, ``iss_dest``
     - in
     - 4, 6
     - warp and destination register
   * - ``iss_src_bank``
     - in
     - 3
     - bit s: source s reads a bank register (A is source 0)
   * - ``iss_src_reg``
     - in
     - 18
     - register of source s in bits 6s+5 to 6s
   * - ``iss_src_last``
     - in
     - 3
     - bit s: last read of source s
   * - ``iss_src_value``
     - in
     - 96
     - value of source s in bits 32s+31 to 32s, used where ``iss_src_bank`` is 0
   * - ``iss_credit``
     - out
     - 1
     - one pulse for each operation that leaves P3 (the queue's head entry is the P3
       operation, so the six entries include it)
   * - ``disp_valid``, ``disp_tag``
     - out
     - 1, 10
     - an FMA or MOV dispatched in the previous cycle, with ``{warp, dest}``; its result
       is written to the buffer exactly 4 edges after the dispatch edge
   * - ``lsu_valid``
     - out
     - 1
     - the load-store queue is not empty
   * - ``lsu_data``
     - out
     - ``LANES`` x 32
     - head beat, one word per lane
   * - ``lsu_tag``, ``lsu_store``, ``lsu_last``
     - out
     - 10, 1, 1
     - head beat's tag and flags
   * - ``lsu_pop``
     - in
     - 1
     - the top has room for a beat at this edge, and the partition pops its head if it
       has one
   * - ``lr_valid``
     - in
     - 1
     - a load return slice is present; sent only while the top holds a credit
   * - ``lr_data``, ``lr_tag``
     - in
     - ``LANES`` x 32, 10
     - the return's words for this partition's lanes and its tag
   * - ``lr_credit``, ``lr_done_tag``
     - out
     - 1, 10
     - a load return was written into its bank at the previous edge, with its tag; frees
       one load-return queue entry
   * - ``idle``
     - out
     - 1
     - instruction queue, P3 to F4, load-store queue and load-return queue are empty

The instruction queue has six entries and the load-return queue four, and the top
starts with that many credits for each. The load-store queue holds six beats. A
dispatch still checks for room (one beat for a load, two for a store) and would wait in
P5 without it, but the top's load-store credits (section Top level) keep the check from
ever failing.

Bypass buffer and banks
-----------------------

Bank b holds register r of warp w when (r + w) mod 4 = b, at address ``{w, r[5:2]}``.
Its two ``fakeram_256x64`` SRAMs hold lanes 0 and 1 and lanes 2 and 3, with lane 0 in
bits 31:0. The eight buffer entries share one tag (warp and register), valid, written
and age state across the lanes, and each lane has its own 32-bit data.

1. An FMA or MOV reserves a free entry when it dispatches. Older entries with the same
   tag are dropped at that moment, whether written or waiting for a write-back.
2. A bank source that matches a written entry takes its data from the buffer and makes
   no bank request. With its last-read mark the entry is freed after the read and is
   never written back.
3. A dispatch that finds no free entry forces the write-back of the candidate entry
   and takes that entry in the same cycle. The candidate is the oldest written entry
   outside the banks in which the P3 operation has a bank source not yet collected
   (buffer hits included), or the oldest written entry when every written entry lies in
   those banks. The dispatch waits instead while the P3 operation reads on its own (it
   has started, or its collector slot is free) and the candidate lies in one of those
   banks. An entry that holds the dispatch's own destination does not count as free. It
   is dropped under rule 1 while the forced write-back still runs, which costs one bank
   write and writes a value that is dead or later overwritten.
4. While at most one entry is free, the candidate is also written back in any cycle in
   which its bank has no other access. An entry stays readable until its write-back is
   granted.
5. A load return that is written to its bank drops every buffer entry with its tag.
   A result whose entry is released before it arrives, under this rule or rule 1, is
   dropped in the FMA pipeline, so it writes neither that entry nor the entry's next
   owner.
6. Each bank serves one access per cycle, granted in this order: the forced
   write-back, the read of the P3 operation, a load-return write, an early write-back.
   Under rule 3 the forced write-back meets a read only of a P3 operation that starts in
   the slot which the dispatch frees in that cycle, and only when every written entry
   lies in that operation's banks.
7. At most one write-back is granted per cycle, always to the candidate of rule 3. Only
   one entry ever holds a given register (rule 1), so writing a younger entry back
   before an older one keeps the order of the writes to each register. An entry
   allocated by a dispatch stays reserved when a last read, a write-back grant or a tag
   drop releases its old contents in the same cycle. The early write-back's free count
   and the load-store queue's room are taken at the start of the cycle, and so are the
   banks that the candidate avoids and the wait of rule 3. Both look at every bank
   source that the P3 operation has not collected in earlier cycles, buffer hits
   included.

Rules 3 and 7 keep every bank read of a P3 operation that reads on its own ahead of
the forced write-back, so such an operation is not slowed by an older one's write-back
(case S5 of *Elko-ORF design review*). Usually the candidate lies outside its banks and
the dispatch goes ahead at once. The wait is short when it happens. A dispatch that
waits is in one slot and the P3 operation is in the other, and nothing outranks that
operation's reads, so it leaves P3 within three cycles. The next operation needs the
waiting dispatch's slot, so it cannot read on its own, and the write-back then goes
ahead. The P3 operation does not wait for this dispatch either, since it already has
its slot. For example, let an older FMA find the buffer full while the next operation
reads three sources from bank 2. If any written entry lies outside bank 2, the oldest
of those is forced out and the FMA dispatches in that cycle. If every written entry lies
in bank 2, the FMA waits and dispatches in the cycle after the third read, and the
younger operation reaches P5 in the cycle after that, as it would have anyway. When the
younger operation takes a source from the buffer in bank 2 instead, the older dispatch
waits one cycle for it, and the younger one, which must dispatch after it, is one edge
later than it would be alone.

An operation that starts P3 in the slot which the forcing dispatch frees in the same
cycle does not read on its own, so rule 3 does not hold that dispatch. Holding it would
deadlock, since the operation waits for that slot. The candidate still avoids the
operation's banks, because they are the banks of the P3 operation whether it has started
or not, so the forced write-back takes one of its reads only when every written entry
lies in those banks. The operation then loses one edge. For example, with eight entries
taken and every written one in bank 0, an FMA that starts in the freed slot with three
sources in bank 0, none of them buffered, loses its first read and reaches its FMA
inputs 8 edges after it entered the port register (case L2 of *Elko-ORF design review*,
an open miss).

A dispatch that waits under rule 3 does not hold back an early write-back. Because the
wait also counts a source that the P3 operation takes from the buffer, the bank can be
idle in that cycle, and the candidate is then written back under rule 4 and is free in
the next cycle.

The candidate's choice also serves early write-backs. A candidate outside the P3
operation's banks finds its bank idle more often, so write-backs keep up with traffic
that reads three banks and writes the fourth, but a younger entry written back early
may still have a read to come, which then goes to the bank. *Protocol and performance
models* gives the figures.

Top level
---------

The top holds the issue sequencer and scoreboard (one pending bit for each of the 1,024
warp registers), the uniform registers in two ``fakeram7_256x32`` (even registers in
the first, odd in the second, address ``{warp, reg[4:1]}``), the load-return buffer in
two ``fakeram7_64x256`` (partitions 0 and 1 in the first, 2 and 3 in the second, with
the 64 tags in flip-flops), the load-store output stage, the register port, the power
controller, the clamps and the reset synchronizers.

A destination becomes pending when its operation issues. An FMA or MOV destination is
released at the second edge after its dispatch edge D: the top registers
``disp_valid`` at D + 1 and clears the pending bit at D + 2. The dependent operation
can then issue at D + 3, is written into the queue at D + 4, the edge at which the
result enters the buffer, and matches it in P3 in the next cycle.

A load destination is released at the second edge after all four partitions report
its return written (the top registers the report first), so its dependent issues
three edges after the bank write at the earliest. The scoreboard keeps a second bit for
each register, set when a load's beat leaves the partitions and cleared when its return
is taken at the port. A rail loss loses everything in the partitions, so in OFF the
pending bits follow these bits alone, and only the loads outside the partitions stay
pending until their returns are written after RESTORE.

The sequencer holds 6 load-store credits, one for each beat of a partition's
load-store queue. A load or store leaves T1 only when the credits cover its beats (one
for a load, two for a store), and takes them at that edge. The partitions pop a beat at
the edge at which the load-store output stage takes it, and the sequencer adds the
credit back at that same edge. It looks at partition 0's ``lsu_valid`` and pop alone,
which sit nearest to it, since the partitions run in lockstep. A credit taken at edge I
can be taken again at I + 5 at the earliest, by a load whose address is a value or a
buffer hit: the load enters its queue at I + 3 and its beat leaves at I + 4. A bank read
adds one edge and a bank conflict one more. A stream of stores with immediate sources
leaves one beat an edge (the top unit test sends eight). Any four stores in a row need
eight credits, so the fourth waits at T1 until two beats have left, and the operations
behind it wait with it. Stores that read banks hold their credits one or two edges
longer, so a long stream of them also waits at T1 now and then. Eight beats would avoid most of those waits, but they
raised the partition's placed utilization to 67%, against the floorplan's 63% (run
part-signoff-7). The sequencer counts as idle only with every credit back.

The load-store output stage is a three-entry queue on the logic rail, and its head
drives the port from flip-flops. It pops the partitions' queues while it has room. A
partition queue takes a store's two beats at one edge, so the data beat is at the queue
heads from the edge after its address beat left them. The room flop is 1 whenever the
head is an address beat with nothing behind it, and the partition outputs still reach
the stage at the edge that enters OFF, so the data beat of an address beat at the head
arrives at the next edge unless the state after this edge is OFF. The stage therefore
offers an address beat at its head at once, unless the power controller's next state is
OFF (``rail_off_next``), and a store's first beat leaves as early as a load's; an RTL
assertion checks that an offered address beat alone in the stage gets its data beat at
the next edge. The stage keeps its beats across a rail loss and sends them in every
power state. In OFF it drops a trailing address beat whose data beat was lost with the
partitions; such a beat was never offered.

A load return goes from the top's input register straight to the partitions when they
hold a credit and the load-return buffer is empty. Otherwise it is written into the
load-return buffer, which is drained in arrival order. The top decides at the edge at
which it accepts a return which way it goes. While returns are buffered and a credit is
free, ``lr_ready`` is 0 until the buffer has drained.

Every partition output passes through an AND gate in the top whose other input is the
clamp enable, so a closed clamp drives 0. Every partition scan input passes through an
AND gate with ``scan_en``, so it is 0 outside shift. The clamp enable is the power controller's
clamp register, forced open by ``scan_mode``. Each partition clock passes through its
own ``ICGx1_ASAP7_75t_R`` in the top, enabled by the power controller and by
``scan_en``. ``rst_n`` and ``cfg_rst_n`` each pass through a two-stage synchronizer of
flip-flops with an asynchronous clear, bypassed by ``scan_mode``. Its output gates
``op_ready``, ``lr_ready`` and ``lsu_valid`` (or ``cfg_ack``) directly and is the
synchronous reset of its domain. ``rst_n`` also passes through a synchronizer on
``cfg_clk``, which clears the register port's acknowledge synchronizer and holds an
access on the ``cfg_clk`` side until the ``clk`` domain is out of reset.

Clock gating
------------

Every SRAM and most registers are clocked only in the cycles in which they load. The
RTL puts each of the 36 SRAMs behind its own clock gate, an ``ICGx1_ASAP7_75t_R`` in the
``orf_clock_gate`` wrapper, inside the SRAM's wrapper. The gate's enable is the SRAM's
chip enable, so the SRAM sees an edge exactly in the cycles in which it is read or
written, and its ``ce_in`` stays tied to the same signal.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - enable at the gate
     - source
   * - 8 ``fakeram_256x64`` in each partition
     - ``sram_enable[b]``, which is ``bank_enable[b]`` (the forced write-back, a P3 read,
       a load-return write or an early write-back granted to bank b) ANDed with
       ``rst_n``
     - the bank arbiter, from the P3 head's sources, the buffer and the load-return
       slice, and the partition's reset
   * - 2 ``fakeram7_256x32`` in the top
     - a uniform read of the operation in the port register, or the register port's
       access to that bank
     - ``op_data`` through the port register's decode, and the register port
   * - 2 ``fakeram7_64x256`` in the top
     - a load return written into the load-return buffer, or a buffered return read
       out to the partitions
     - the load-return path's write and read pointers

The registers' gates are not written in the RTL. Synthesis replaces the hold multiplexer
of every group of four or more flip-flops that share a load enable by one gate of the
same cell, with that enable, and leaves smaller groups and registers without an enable
as they are. A gate drives at most six flip-flops. That covers the bypass buffer's
entries, the collector's operand slots, the queue entries of the instruction,
load-store and load-return queues, the FMA pipeline stages, which load on their valid
bits, the operand staging registers in front of the lanes, and in the top the queues of
the load-store output stage and of the load-return path. The top's sequencer, scoreboard
and register port stay ungated. Their registers lie on the paths from the ``op_data``
pins, and the deeper tree behind a gate cost those paths their margin (case G6 of
*Elko-ORF design review*). A register with a synchronous reset
keeps its reset, and its gate opens while the reset is asserted.

Each gate is latch-based: the enable is sampled while the clock is low and the gated
clock follows the clock while the latch holds 1. The enable must therefore settle
before the rising edge at the gate's own clock pin, which lies ahead of the SRAM's or
the flip-flops' pins by the gate and the buffers below it. *Elko-ORF plan*, section
Clock gating, gives the budgets.

Every gate takes ``scan_en`` on its test pin. The SRAM gates get it in the RTL, and the
registers' gates, which synthesis ties closed, get it in layout, where the scan
flip-flops are swapped in. In shift every gate is therefore open and every flip-flop
shifts. The SRAMs also see every shift edge, with their chip enable set by whatever
the chains hold, as they did without gates.

The reset closes every bank SRAM. Each bank's enable passes through a two-input AND
with ``rst_n`` (``sram_enable[b] = bank_enable[b] && rst_n``), which drives both the
gate's enable and ``ce_in`` of the bank's two SRAMs. The AND matters at the first edge of
RESTORE. The top starts the partition's clock with ``rst_n`` already low, but the arbiter
still drives the enables that the partition held when its clock stopped, which are
random after a real power cycle. A reset of ``clk`` alone leads to the same edge.
Without the AND an SRAM could be clocked and written at that edge (*Elko-ORF design
review*, G7). The banks are undefined after OFF anyway, so nothing changes at the ports.
In shift the test pin still opens every gate, and ``ce_in`` follows the chains' bank
enables only while ``rst_n`` is high.

The partition asserts the rule for each of its eight SRAMs. At every edge of ``clk`` at
which ``rst_n`` is low, the gate's enable must be 0 unless its test enable is 1, and the
SRAM's ``ce_in`` must be 0. Unlike the partition's other checks, it is not disabled by
the reset, because the edge that it guards comes with the reset held. The edge at time
zero, with every enable still unknown, is left out as for the other checks, since the
banks are undefined after power-up. The gates of registers with a reset are open while
the reset is asserted. In lanes-off and OFF the top's partition gate stops the
partition's clock, so the partition's own gates see no edge. After a power cycle each
gate's latch starts unknown. It is loaded while the clock is low, and the top holds the
partition's clock low until RESTORE, in which the partition is reset with its clock
running. The registers that have a reset load
it, and those without a reset hold data that is written before it is read.
