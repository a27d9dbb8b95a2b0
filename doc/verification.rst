Elko-ORF verification
=====================

Elko-ORF is verified at three levels. Unit tests check the FMA lane, the partition and
the top on their own. The top-level testbench checks the whole block against a
reference model through its ports only. The sign-off command then runs that testbench
on RTL and netlists, measures coverage and injects mutants. Two models, a Murphi model
of the buffer and bank protocol and a cycle-level performance model, were run before
the RTL was trusted (*Elko-ORF models*).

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
     - the twelve runs below, in the two-state simulator; ``make bench-four-state``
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
when ``rst_n`` is asserted, as *Elko-ORF interface*, section Reset, requires.

Port checkers assert in every run that no operation, load return, load-store beat or
register-port access completes while its domain's reset pin is low, that the ready
outputs fall with the reset pin, that a beat is held until it is taken, and that
``cfg_ack`` rises only after ``cfg_req``.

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
   * - ``random`` (seeds 1 and 2)
     - random traffic with back-pressure on every port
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
       uniform register (old value, then new, never back)
     - R5
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic and while OFF, with an operation and a register
       access in the first cycle after the reset ends
     - R6, R7, S3
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-access and mid-traffic, with an access in the first
       cycle after it ends, and a read held from the release acknowledged after exactly
       the sixth ``cfg_clk`` edge, at five phases against ``clk``
     - R7
   * - ``power``
     - a full power cycle under traffic, ``pwr_req`` falling in DRAIN, and
       ``pwr_rail_good`` falling in ON, DRAIN and RESTORE (ports closed within 3 edges,
       clamps closed, registers undefined afterwards)
     - R6, S4
   * - ``order``
     - store and load pairs to the same address under back-pressure
     - S2
   * - ``latency``
     - the latency bound for operations that meet its conditions, exactly as
       *Elko-ORF interface*, section Latency, states it, including buffer-hit
       addresses, one, two and three sources in one bank, and streams without hazards
       (even uniform sources in A, B or C) accepted one operation a cycle; prints the
       worst latency of the other operations as ``FIGURE worst_latency``
     - R4, S5
   * - ``workload``
     - the stream of *Elko-ORF workload*, 1,000 operations of warm-up and 9,000
       measured; prints ``FIGURE ipc`` (0.965), fails below 0.9, and gives the activity
       for the power analysis
     - R1, R11

The RTL itself asserts that the four partitions' reports agree in every cycle, that no
bank serves two accesses in one cycle, and that no dispatch takes an entry that is not
free. These assertions run in every simulation of the RTL.

Sign-off checks
---------------

``signoff run`` runs the testbench on the RTL at both levels. The partition is tested
where it stands, as the four instances of the top, and its mutants are drawn from the
partition's RTL. CI runs the lock, design, bench and mutants checks at both levels on
every change. The partition's mutants are all caught (30 of 30 and 20 of 20). At the top,
29 of 30 and all 20 of the control mutants are caught, which meets the bars.

Two mutants that survived earlier draws are now caught by exact timing checks. The first
switches off the sequencer's early read of the even uniform SRAM when only source C of
the next operation reads it (``orf_sequencer.sv``, the uniform candidate pick). Such an
operation then reads the SRAM in T1 and issues one edge late. ``latency`` sends 48
operations whose even uniform source is B or C, alone or beside an odd uniform A, and
requires them to be accepted in 48 cycles. It also requires the dependent load of such
an FMA, MUL or ADD 11 edges after the producer, as for an FMA with immediates, so the
same fault on source B is caught too. The second mutant leaves the first stage of the
``cfg_rst_n`` synchronizer without its reset, and the register port then takes a request
one ``cfg_clk`` edge early after the release. ``reset_cfg`` holds an ``ID`` read from
the moment ``cfg_rst_n`` rises and requires ``cfg_ack`` after exactly the sixth
``cfg_clk`` edge, as *Elko-ORF interface*, section Reset, states, at five phases of
``cfg_clk`` against ``clk``.

The one survivor inverts the tail of a partition's scan chain ahead of the
scan-output gate. It shows only with ``scan_mode`` at 1 and is left to the scan shift
simulation. The draw changes a little between runs. One earlier run also kept a control
mutant that drops the pending buffer read from the load-return path's empty test
(``orf_lr_path.sv``, ``path_empty``), which the last run set aside. As we read the RTL
it cannot reach the ports, because ``lr_ready`` is 0 in every cycle in which a buffer
read is pending.

Coverage reaches 100% of lines and branches at both levels. It joins CI at RTL freeze,
with gate-level simulation, and the whole run at each level is recorded in runs/.

Not yet run
-----------

The four-state power-cycle simulation on the final netlists, the scan shift simulation
through every chain, the short four-state simulation of the control outputs after
reset, and flat timing across the hierarchy need the routed levels and are not built
yet.
