Sustained workload
==================

The sustained workload is the operation stream on which Elko-ORF must issue at least
0.9 operations per cycle. It stands for a shader's inner loop: mostly fused
multiply-adds that chain through the bypass buffer, with loads, stores and moves in
between, and every bank register read spread evenly over the four banks. The testbench
generates exactly this stream for the run that prints ``FIGURE ipc`` and records the
activity for power analysis.

Warps and order
---------------

Eight warps (0 to 7) issue in strict turn, so slot g of the stream belongs to warp
g mod 8, and slot 8k + w holds operation k of warp w. ``op_valid`` is held at 1 through
the measured window. The kind of each operation is drawn independently from a uniform
pseudo-random number u in [0, 1), with the probabilities below.

.. list-table::
   :header-rows: 1

   * - kind
     - share
     - drawn when
   * - FMA
     - 80%
     - u < 0.80
   * - LOAD
     - 10%
     - 0.80 <= u < 0.90
   * - STORE
     - 5%
     - 0.90 <= u < 0.95
   * - MOV
     - 5%
     - u >= 0.95

Registers and sources
---------------------

Each warp keeps a running result in one of two chain registers, r0 and r1, and starts
with r0. Every FMA and MOV reads the current chain register as source A with its
last-read mark and writes the other one, which then becomes current. That result is
therefore read once, from the bypass buffer, and is never written to a bank unless the
buffer has to write it back first. Loads and stores leave the chain alone.

For operation k of warp w the sources are as follows. All bank sources without a mark
below carry ``last`` = 0.

.. list-table::
   :header-rows: 1

   * - kind
     - dest
     - A
     - B
     - C
   * - FMA
     - other chain register
     - current chain register, bank, last read
     - uniform register k mod 32
     - bank register 16 + 4 (k mod 4), or a due load's destination with last read
   * - MOV
     - other chain register
     - current chain register, bank, last read
     - not read
     - not read
   * - LOAD
     - 40 + (n mod 8), where n counts the warp's earlier loads
     - bank register 32 + 4 (k mod 2), the address
     - not read
     - not read
   * - STORE
     - none
     - bank register 32 + 4 (k mod 2), the address
     - bank register 33, the data
     - not read

A load is due for warp w once the warp has issued 16 operations of its own after it,
which is 128 slots of the stream. The first FMA of the warp from then on takes the
oldest due load's destination as its source C, with the last-read mark, in place of
the constant register. A load's destination is thus first read 16 or more of the
warp's operations later.

The register numbers spread the bank traffic. Bank b holds register r of warp w when
(r + w) mod 4 = b, so registers 16, 20, 24, 28, 32 and 36 of warp w all sit in bank
w mod 4. Consecutive slots belong to consecutive warps and therefore read consecutive
banks. Register 33 sits in bank (w + 1) mod 4, which keeps a store's two reads apart,
and the load destinations 40 to 47 cover all four banks.

Per operation this gives the following sources.

.. list-table::
   :header-rows: 1

   * - kind
     - from the buffer
     - from a bank
     - from a uniform register
     - bank writes
   * - FMA
     - A, unless it was written back
     - C
     - B
     - none, unless its result is written back
   * - MOV
     - A, unless it was written back
     -
     -
     - none, unless its result is written back
   * - LOAD
     -
     - A
     -
     - the return
   * - STORE
     -
     - A, B
     -
     -

Before the measured window the testbench writes every uniform register of warps 0 to 7
through the register port and, for each warp, moves an immediate into r0, r16, r20,
r24, r28, r32, r33 and r36, because bank registers are undefined after power-up. Values
are finite, normal binary32 numbers drawn from the testbench's seeded generator.

Load-store unit
---------------

``lsu_ready`` is held at 1. Every load beat is answered with ``lr_valid`` and the load's
tag exactly 20 cycles after the edge at which the beat was accepted, in the order of
the beats, and ``lr_valid`` is held until ``lr_ready`` takes the return.

Expected results
----------------

The cycle-level performance model gives the figures below for 20,000 cycles after a
2,000-cycle warm-up. The bank rate counts reads, write-backs and load-return writes.

.. list-table::
   :header-rows: 1

   * - figure
     - model
   * - operations issued per cycle
     - 0.95
   * - bank accesses per cycle, each of banks 0 to 3
     - 0.31 to 0.32
   * - bank accesses per operation
     - 1.32
   * - buffer hits per operation
     - 0.74
   * - early write-backs per operation
     - 0.11
   * - forced write-backs per operation
     - 0

Every bank is thus accessed in about one cycle of three, and the four banks carry
equal shares. The testbench run must reach at least 0.9. A figure far above the
model's points to an operation being dropped rather than to a faster design.
