port-faults: five faults of release 1.3.1 at the ports, and their mends
======================================================================

Release 1.3.1 broke five rules of *Elko-ORF interface* at its ports. Each fault now has a
test in the top-level testbench, written against the rules and run first on the released
RTL (commit 3fb2524), where it failed, and then on the mended RTL (commit d73598a and
later), where it passed. The whole testbench passes its 12 runs on the mended RTL in both
simulators. The layout that carries the mends is
recorded in run release-1.4.

.. list-table::
   :header-rows: 1

   * - fault
     - test (run)
     - on release 1.3.1
     - mend
   * - a register-port access cut by ``rst_n`` alone completed with the cleared read
       data, or reported a write that the reset had undone
     - cut reads of ``ID``, ``STATUS``, ``ISSUED`` and a uniform register, with ``rst_n``
       falling after clk edge 1 to 40 of the request, and cut writes of ``ISSUED``
       (``reset_clk``)
     - 11 of 40 ``ID`` reads read 0 (falls after edges 11 to 21), 11 of 40 ``STATUS``
       reads, 12 of 40 uniform reads, and 10 of 16 ``ISSUED`` writes were lost
     - ``rst_n`` has a reset synchronizer of its own on ``cfg_clk``; its assertion clears
       the acknowledge synchronizer and holds the access until the clk side has carried
       it out again, and the read data has no reset
   * - ``pwr_ack`` fell when the rail was lost again in RESTORE
     - eight power-downs whose rail falls again 5 to 12 edges into RESTORE (``power``)
     - at each of the eight, ``pwr_ack`` fell 3 edges after the rail, before ON
     - ``pwr_ack`` keeps its 1 in OFF until ON
   * - a register-port write came between the two uniform reads of one operation
     - 40 writes of uniform register 2 against STOREs that read it as A and B (register
       2 and its alias 34), and against FMAs that read it three times (``uniform``)
     - 19 of 771 STOREs and 21 of 387 FMA results mixed two writes
     - the write never takes an SRAM between two reads of one operation, and waits at
       most six cycles
   * - a rail loss split a store, let an old load return overwrite a later write, and
       withdrew a waiting beat
     - the rail falling at 32 points over six stores, an owed load against a later MOV,
       and a beat waiting with ``lsu_ready`` at 0 (``power``)
     - 12 of 32 points split a store; the STORE after the MOV showed the old load's
       data; ``lsu_valid`` fell without a transfer
     - the load-store output stage keeps its beats across a rail loss, holds three, and
       offers a store's address beat only with its data beat; the scoreboard keeps the
       loads whose beats have left the partitions pending through OFF
   * - a result wrote a bypass entry that a stray return had released, which then kept
       answering reads
     - a return without a load, 0 to 5 edges after a MOV to the same register, four
       registers at each offset (``order``)
     - 12 of 24 cases changed the register between two STOREs
     - a result whose entry is released on the way is dropped

Every test went into an existing run, since sign-off's bench takes at most twelve. The
port checker now holds ``lsu_valid``
and its beat across a rail loss (it used to pause while ``pwr_rail_good`` was 0), and the
load-store model no longer drops the loads that it owes when the rail falls. Before that
change the ``power`` run had expected the faulty behaviour, so it failed on the mended RTL
until the bench was brought to the interface.

Three weaker points of the bench came out of this work. The cut write that ``reset_clk``
had made fell before the clk side saw the request, so it could not reach the first fault.
``pmic_release`` checked ``pwr_ack`` for 16 cycles only, and the rail falling in RESTORE
never checked ``pwr_ack``. The uniform race check looked at the data beat alone.

Side effects of the mends
-------------------------

A store's first beat reaches the port one edge later than before, since its address
beat waits for its data beat, and six latency cases of run ``latency`` moved by one edge.
Stores still stream at one beat a cycle. The register-port offset of the L6 case moved
from 24 to 21 (offsets 19 to 23 of 16 to 34 give the case), since the register port can
no longer take the SRAM between Z's reads. The first layout of the three-entry stage
needed two flow changes: the entries behind the head now load whenever they are free, to
keep the partitions' ``lsu_valid`` off 1,048 enables, and every timing repair holds the
clamp gates, after the repair behind the clock tree merged one into an AND4. The final
stage also pads scan_en's own hold, after sign-off found five paths from scan_en short of
hold in shift at FF (-16.2 ps) and TT (-9.4 ps).

Not run
-------

The Murphi model of the bypass buffer was not extended with a return that releases an
entry waiting for its result, and the performance model does not have the three-entry
output stage. The four-state simulator ran the three register-port and power tests on the
released RTL only.
