Elko-ORF interface
==================

Elko-ORF takes one decoded warp instruction per cycle on its operation port, reads
the instruction's operands from the register banks, the bypass buffers, the uniform
registers or the immediate field, and executes it in 16 FP32 lanes, one lane per
thread of the warp. Results stay in the bypass buffers until their last read or until
they are written back. Loads and stores leave as operand beats on the load-store port
and load data comes back on the load-return port. This document gives everything that
is visible at the ports and registers, and is the reference for the testbench.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Every valid/ready
port transfers a beat at a rising edge of ``clk`` at which both valid and ready are 1.
A source must hold valid and its data until the transfer. Ready may change at any time.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - west
     - main clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - west
     - reset of the ``clk`` domain, active low, asynchronous assert
   * - ``cfg_clk``
     - in
     - 1
     - west
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - reset of the ``cfg_clk`` domain, active low, asynchronous assert
   * - ``op_valid``, ``op_ready``, ``op_data[95:0]``
     - in, out, in
     -
     - west
     - decoded operations
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - west
     - register port request, on ``cfg_clk``
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     -
     - west
     - register port acknowledge and read data, on ``cfg_clk``
   * - ``pwr_req``, ``pwr_rail_good``
     - in
     - 1 each
     - west
     - power handshake from the PMIC, asynchronous
   * - ``pwr_ack``
     - out
     - 1
     - west
     - power handshake to the PMIC
   * - ``lsu_valid``, ``lsu_ready``
     - out, in
     - 1 each
     - south
     - operand beats to the load-store unit
   * - ``lsu_data[511:0]``, ``lsu_tag[9:0]``, ``lsu_store``, ``lsu_last``
     - out
     -
     - south
     - beat contents
   * - ``lr_valid``, ``lr_ready``
     - in, out
     - 1 each
     - south
     - load return
   * - ``lr_data[511:0]``, ``lr_tag[9:0]``
     - in
     -
     - south
     - returned data and its tag
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - west
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18 each
     - west
     - scan chains (16 in the partitions, one ``clk`` chain and one ``cfg_clk`` chain in the top)

Thread ``t`` (0 to 15) of a warp uses bits ``32t+31`` to ``32t`` of ``lsu_data`` and
``lr_data``. Threads 4p to 4p+3 run in partition p, so the partition owns bits 128p
to 128p+127.

Operation format
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - 0 NOP, 1 FMA, 2 MUL, 3 ADD, 4 MOV, 5 LOAD, 6 STORE; 7 to 15 are reserved
   * - 7:4
     - ``warp``
     - warp number, 0 to 15
   * - 13:8
     - ``dest``
     - destination register, 0 to 63
   * - 22:14
     - ``src0``
     - source A (see below)
   * - 31:23
     - ``src1``
     - source B
   * - 40:32
     - ``src2``
     - source C
   * - 63:41
     - reserved
     - ignored
   * - 95:64
     - ``imm``
     - immediate value, shared by all sources of kind immediate

Each 9-bit source field holds ``reg`` (bits 5:0), ``kind`` (bits 7:6) and ``last``
(bit 8). Kind 0 is a bank register ``reg`` of the warp, kind 1 is uniform register
``reg[4:0]`` of the warp (``reg[5]`` is ignored), kind 2 is the immediate, and kind 3
is reserved and reads as 0.0 (0x00000000). ``last`` marks the last read of a bank
register. It is ignored on other kinds and on sources that the opcode does not read.
When an operation reads one register in several sources, the mark may be on any of them.

.. list-table::
   :header-rows: 1

   * - opcode
     - result in ``dest`` for every thread
     - sources read
   * - FMA
     - ``A * B + C`` with one rounding
     - A, B, C
   * - MUL
     - ``A * B``
     - A, B
   * - ADD
     - ``A + C``
     - A, C
   * - MOV
     - ``A``, bit for bit
     - A
   * - LOAD
     - the returned word for the thread
     - A (address)
   * - STORE
     - none
     - A (address), B (data)
   * - NOP and reserved
     - none
     - none

The arithmetic follows IEEE 754 binary32 with round to nearest, ties to even. A
subnormal input is read as zero of the same sign. A result is rounded as if the
exponent range were unbounded, and a rounded magnitude below 2^-126 is written as zero
with the sign of the exact result. A result that is NaN is always the quiet NaN 0x7FC00000. MUL is
computed as FMA with C = -0.0 and ADD as FMA with B = +1.0, so their signs of zero follow
the FMA's rules (for example, MUL of -0.0 by +1.0 gives -0.0, and ADD of +0.0 and
-0.0 gives +0.0). NOP and reserved opcodes are accepted and have no effect.

A register whose last read has been issued is dead. Its value is undefined until it is
written again, so a program must not read it before that. The scoreboard holds an
operation at issue while one of its bank sources, or its destination, is waiting for a
result. STORE, NOP and the reserved opcodes have no destination, so their ``dest`` field
is not checked. Programs therefore need no spacing between dependent operations.

Load-store port
---------------

A LOAD sends one beat: ``lsu_data`` holds source A of every thread, ``lsu_store`` is 0,
``lsu_last`` is 1 and ``lsu_tag`` is ``{warp, dest}``. A STORE sends two beats, address
(source A) and then data (source B), both with ``lsu_store`` 1 and ``lsu_tag``
``{warp, dest}``, and ``lsu_last`` 1 on the data beat only. Beats leave in the order of
the operations, so a load never passes an earlier store, and the two beats of a store
are never separated by another beat.

A load return carries ``lr_tag`` = ``{warp, dest}`` of its load and one word per thread
in ``lr_data``. The load-store unit may return loads in any order. The scoreboard keeps
one load outstanding per register at most, so a tag is never shared by two outstanding
loads. A return with a tag that no outstanding load has is still written to that
register, and clears that register's pending state. If an operation that writes that
register is still in flight, the register then holds either the returned data or that
operation's result, and keeps it. The integration must not send one.

Each partition holds up to 6 beats in its load-store queue. The top issues a load or
store only while the queues have room for its beats, counted together with the beats of
the loads and stores that have issued but not yet left the queues. Room for a beat
is counted free again at the edge at which the beat leaves the queues, which is the edge
at which it enters the top's output stage. That stage holds three beats in front of the
port. With ``lsu_ready`` at 0, up to nine beats' worth of loads and stores therefore
issue, for example nine loads, or four stores, since a store needs room for both of its
beats. A load or
store that finds too little room waits at issue, in the port register, and the
operations behind it wait in the skid buffer or at the operation port. Once issued, a
load or store always finds room when it is dispatched.

With ``lsu_ready`` and ``lr_valid`` at 1 and nothing else in the way, the operation
port accepts one operation per cycle and the load-return port one return per cycle.
The load-store port then takes one beat per cycle, so a stream of stores with
immediate sources issues at one store every two cycles. Stores that read banks hold
their load-store credits longer and issue somewhat less often (*Elko-ORF
microarchitecture*, section Top level).

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds them until
``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is 1. The host then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request may start only when
``cfg_ack`` is 0. An access is carried out in the ``clk`` domain. At the rated clocks it
takes at most 7 ``cfg_clk`` cycles from the rise of ``cfg_req`` to the rise of ``cfg_ack``,
and at most 5 for ``ID``, ``STATUS`` and ``ISSUED``, which need no SRAM. The port works in
every power state.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000 to 0x1FF
     - ``UREG``
     - read, write
     - uniform register ``addr[4:0]`` of warp ``addr[8:5]``; not reset
   * - 0x800
     - ``ID``
     - read
     - 0x454C4B01
   * - 0x804
     - ``STATUS``
     - read
     - bits 1:0 power state (0 ON, 1 DRAIN, 2 OFF, 3 RESTORE), bit 2 clamps closed,
       bit 3 ``pwr_rail_good`` and bit 4 ``pwr_req`` as synchronized, bit 5 idle
       (nothing in flight, load-return buffer empty); other bits 0
   * - 0x808
     - ``ISSUED``
     - read, write
     - operations issued by the sequencer (NOP and reserved opcodes too, but not the
       operations lost before issue at a rail loss), 32 bits, wrapping; a write sets it;
       reset to 0
   * - other
     -
     -
     - reads 0, writes are ignored

An operation reads its uniform sources while it is at the head of the port register,
before its scoreboard check, and keeps those values while it waits at issue. A
register-port write to a uniform register and an operation that reads the same register
are therefore ordered by that read. The operation reads the old value if it read that
SRAM before the write took it, and the new value otherwise. For example, a STORE whose
source A is a pending bank register and whose source B is uniform register 2 reads
register 2 and then waits at issue for source A. If the host writes register 2 during
that wait and sees ``cfg_ack``, the STORE still issues with the old value.

A register-port access takes a uniform SRAM in a cycle in which no operation reads it,
and never between two reads of one operation, so all sources of an operation see the
same contents. After four cycles of waiting it takes the SRAM at the first cycle in which
no operation is between two reads of it, so it waits at most six ``clk`` cycles. A host
that needs an exact order must write the register before it sends the operations that
read it, and wait for ``cfg_ack`` in between.

Power handshake
---------------

The partitions run on the GPU rail, which the PMIC removes when ``pwr_ack`` is 1. The
power controller has four states.

.. list-table::
   :header-rows: 1

   * - state
     - entered
     - ports
   * - ON
     - from RESTORE after its 16 reset cycles
     - ``op_ready`` and ``lr_ready`` follow the flow of data, ``pwr_ack`` 0
   * - DRAIN
     - from ON when ``pwr_req`` is 1
     - ``op_ready`` 0; returns and beats still flow. Back to ON if ``pwr_req`` falls.
       On to OFF when nothing is in flight: no operation in the pipeline, no
       outstanding load, no beat waiting to leave, and the load-return buffer empty.
       A fall of ``pwr_req`` that meets the end of DRAIN can find the block already in
       OFF. It then passes through RESTORE to ON without raising ``pwr_ack``, and the
       bank registers are undefined, as after any power-down
   * - OFF
     - from DRAIN when drained, on any reset of ``clk``, and from ON, DRAIN or RESTORE
       when ``pwr_rail_good`` falls
     - ``op_ready`` and ``lr_ready`` 0. Beats already in the top's output stage are
       still offered on the load-store port. The clamps close in the first cycle, the
       partition clocks stop and the partition reset is held. ``pwr_ack`` rises in any
       later cycle of OFF in which ``pwr_req`` is 1, and then stays 1 until the state is
       ON again, also when the rail is lost in RESTORE and the block re-enters OFF
   * - RESTORE
     - from OFF when ``pwr_req`` is 0 and ``pwr_rail_good`` is 1
     - ``op_ready`` and ``lr_ready`` 0. The partition clocks run with the partition reset
       held for 16 cycles, then the clamps open, then ``pwr_ack`` falls as the state
       becomes ON

The PMIC must keep ``pwr_req`` at 1 until the rail is either back (``pwr_rail_good`` 1
and stable) or was never removed. If ``pwr_rail_good`` falls in ON, DRAIN or RESTORE,
the controller closes the clamps in the next cycle and enters OFF. Bank registers are
undefined after every OFF. Uniform registers keep their values.

A rail loss does not touch the top's load-store output stage, which is on the logic rail
and holds up to three beats. It offers a store's address beat as soon as the beat is at
its head, unless the state after that edge is OFF. The data beat then leaves the
partitions at the next edge at the latest, and it still does when that edge enters OFF,
so an offered address beat is always followed by its data beat. The stage offers its
beats in every power state, OFF and RESTORE included, with ``lsu_valid`` held at 1 until
each transfers. Across a rail loss the ports therefore behave as follows:

- A load whose beat had entered the output stage stays outstanding. ``lr_ready`` stays 0
  in OFF and RESTORE, and the block takes the return once the state is ON again and
  writes it to the load's bank register. An operation that reads or writes that register
  waits at issue until then. ``STATUS`` idle stays 0 while such loads are outstanding,
  and a later DRAIN waits for their returns.
- A store is sent whole or not at all: whole if its data beat had left the partitions by
  the edge that enters OFF, and not at all otherwise. Its data beat may be sent in OFF,
  after an address beat that was on the port before.
- The loads and stores still in the partitions, the operations that the top had accepted
  but not yet issued, and the returns that it had taken but not yet written are lost.

The load-store unit must therefore keep its outstanding loads across a rail loss, and
drop them only at ``rst_n``.

Reset
-----

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released synchronously by
two-stage synchronizers. The register port's ``cfg_clk`` side also sees ``rst_n``,
through a synchronizer of its own on ``cfg_clk``. ``op_ready``, ``lr_ready`` and
``lsu_valid`` fall as soon as ``rst_n`` falls, and ``cfg_ack`` as soon as ``cfg_rst_n``
falls, so no port transfers while the logic behind it is in reset.

A reset of ``clk`` alone (``rst_n``) clears the pipeline, the scoreboard, the
load-return buffer, the load-store output stage, the outstanding loads and ``ISSUED``,
and puts the power controller in OFF. The operations, beats and returns in flight are
lost. With ``pwr_req`` at 0 and ``pwr_rail_good`` at 1, the block enters RESTORE at the
fifth rising edge of ``clk`` after the release of ``rst_n``, and the first operation is
accepted at the 24th. With ``pwr_req`` at 1 it stays in OFF. ``pwr_ack`` falls at the
first edge of ``clk`` in the reset, and with ``pwr_req`` at 1 it rises again at the fifth
edge after the release. Bank registers are undefined afterwards and uniform registers
keep their values. The load-store unit must be reset by the same ``rst_n``: it drops
every outstanding load of this core and any store whose data beat has not arrived.

A register-port access that is under way when ``rst_n`` falls is held on the
``cfg_clk`` side until the ``clk`` domain is out of reset, and the ``clk`` side then
carries it out again. A read therefore returns the value that the register holds after
the reset (``ID`` 0x454C4B01, ``ISSUED`` counting from 0, a uniform register its
unchanged value). A write is carried out once or twice, with the same effect. A write of
``ISSUED`` that the reset cuts before ``cfg_ack`` rises leaves ``ISSUED`` at the written
value plus the operations issued since. Such an access has ``cfg_ack`` at 1 after the
fifth rising edge of ``cfg_clk`` after the release of ``rst_n`` at the latest. An access
whose ``cfg_ack`` rises as ``rst_n`` falls counts as completed before the reset.

A reset of ``cfg_clk`` alone (``cfg_rst_n``) ends a register-port access under way.
``cfg_ack`` falls at once. A write that was under way is either carried out or dropped,
so the host must repeat it. The ``clk`` domain keeps running. The register port takes a
request again at the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, since the
two synchronizer stages take the first two. A read of ``ID``, ``STATUS`` or ``ISSUED``
that the host holds from the release therefore has ``cfg_ack`` at 1 after the sixth edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or three bank sources of one operation in one bank
     - read one per cycle in the order A, B, C; each conflict adds one cycle
   * - two or three uniform sources in one uniform SRAM
     - read one per cycle at the head of the port register; each conflict adds one cycle
   * - a source that hits a buffer entry in the cycle in which that entry's write-back
       takes the bank
     - the source reads the buffer; the write-back goes ahead. If the source carries the
       last-read mark, the entry is freed and the write-back still happens, which is
       harmless
   * - a load return and a read of the same register
     - cannot meet: the scoreboard holds the reader until the return is written
   * - a new result and an older buffer entry with the same register
     - the older entry is dropped when the new result's operation is dispatched, and
       is never written back
   * - a load return and an older buffer entry with the same register
     - the older entry is dropped when the return is written, and is never written back
   * - a register-port write and a read of the same uniform register
     - the order in which they take the SRAM (see Register port)
   * - a register-port write to ``ISSUED`` and an operation issued in the ``clk``
       cycle in which the write takes effect
     - ``ISSUED`` holds the written value afterwards, and that operation is not
       counted. Operations issued after that cycle count up from the written value
   * - two load returns for different registers in one bank
     - written one per cycle in arrival order
   * - a load and an earlier store to the same address
     - the store's beats leave first, since beats keep the order of the operations

Latency
-------

Cycles are counted in rising edges of ``clk`` from the edge at which the operation
enters the port register. That is the edge at which the operation port accepts it,
unless an older operation still holds the port register at T1, in which case the
operation waits in the skid buffer's second entry until then. For example, two
operations accepted back to back that each read three uniform registers of one SRAM
need six reads of it in turn, and the second enters the port register two edges after
its acceptance. The bound holds for every operation that meets three conditions:

1. Its bank sources and its destination are not pending in the scoreboard in its first
   cycle at T1.
2. The instruction queue is empty when it arrives. An older operation that leaves P3 at
   the edge at which this one is written into the queue still counts, so the operation
   has P3 to itself from its first cycle there.
3. For an FMA, MUL, ADD or MOV, a free buffer entry exists in the first cycle in which
   it is ready to dispatch. One that finds the buffer full waits for an entry on its own
   account. For a LOAD or STORE, the load-store queues have room for its beats in its
   first cycle at T1. One that finds too little room waits for it on its own account,
   and the operations behind it wait before the port register, where their count has
   not started.

Such an operation is loaded into the FMA input registers (or, for a load or store, into
its partition's load-store queue) 5 edges after it enters the port register when it
reads a bank, and 4 edges after when every source is a value or a buffer hit (5 when
one of those hits lies in the bank of a forced write-back that waits for it). Its own
bank or uniform-SRAM conflicts add one edge each. A register-port access that has
waited four cycles for a uniform SRAM takes it for one cycle, never between two reads of
one operation, and can delay the operation's uniform reads by one edge. That happens at
most once, because the next access needs a new handshake. Each bank source that misses the buffer and each uniform
source adds at most one edge, so the operation is there at most 7 edges after it
entered the port register, whatever older operations do. Load-return writes and early
write-backs come after its reads. A forced write-back for an older operation goes to a
written buffer entry outside the banks that the operation still reads. When every
written entry lies in those banks and the operation reads on its own, the write-back
waits until the operation has collected its sources there (*Elko-ORF
microarchitecture*, section Bypass buffer and banks, rules 3 and 7). A load or store
never waits for room at dispatch, so it holds no younger operation in the partition.

Two cases miss the requirement's 7 cycles and are listed as open misses (cases L2 and
L6 of *Elko-ORF design review*). An operation that is written into the queue at the edge at
which the one ahead leaves P3 can start P3 in the collector slot that a forcing dispatch
frees in the same cycle. When the buffer is full and every written entry lies in its
banks, that forced write-back takes one of its bank reads. The operation then loses one
edge, and it reaches its FMA inputs 8 edges after it entered the port register when its
own count is already 7 (for example three bank sources in one bank, none of them in the
buffer). The same way of arriving costs an operation without bank reads an edge when
the older operation still waits for its bank data, since dispatch is in order. It
reaches its inputs after 8 edges when its own count is already 7 (three uniform sources
in one SRAM and a register-port take).

The first beat of a load or store is on the load-store port one edge after it enters the
load-store queue, so ``lsu_valid`` is 1 after edge 5 at the earliest. A store's data
beat follows its address beat at the next edge while ``lsu_ready`` is 1.

An FMA result is written to the bypass buffer 4 edges after its operation is loaded
into the FMA inputs, and a dependent operation issues 3 edges after that load at the
earliest. A dependent therefore issues 6 edges after a producer whose sources are all
values or buffer hits, and 7 edges after one that reads a bank. A chain of dependent
FMAs in one warp, each taking its predecessor from the buffer, runs at one operation
every 6 cycles, and 6 or more warps in turn hide that latency.

A load's destination stays pending until every partition has written the return into
its bank. A dependent operation issues at most 6 edges after the return was accepted
on the load-return port, when the register's bank is free.
