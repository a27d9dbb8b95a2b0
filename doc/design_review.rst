Elko-ORF design review
======================

Before any design work the plan was reviewed by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and its area, pin, timing and power
budgets. Only faults that could be shown with a failing case were kept. Each row gives
that case, how serious it was, what changed, and the run or check that covers it. The
bench runs are the top-level testbench's, selected with ``+test=NAME``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one dispatch a cycle, four buffer entries are always reserved for results
       in F1 to F4. A write-back rule of "fewer than four free" therefore fired on
       nearly every result, and its consumer then read the bank again, which left
       0.9 instructions per cycle out of reach.
     - serious
     - Write back only when a dispatch finds the buffer full, and early only while at
       most one entry is free and the entry's bank is idle.
     - ``model/perf.py``, bench run ``workload`` (``FIGURE ipc`` at least 0.9)
   * - R2
     - When the oldest entry's bank was busy with a read, the next dispatch waited a
       whole cycle for the forced write-back. With uncorrelated banks this gave 0.61
       to 0.73 instructions per cycle.
     - serious
     - The forced write-back hands its entry to the waiting dispatch in the same cycle,
       and early write-backs use idle bank cycles. The workload's mix and kill rate are
       specified.
     - ``model/perf.py``, ``make model``, bench run ``banks``
   * - R3
     - Every load return went through a single-port load-return SRAM, written and then
       read, so a continuous stream drained at one return every two cycles and every
       load paid two extra cycles.
     - serious
     - A return goes from the input register straight to the partitions when they can
       take it. Only returns that back up are written to the SRAMs.
     - bench runs ``lr_stream`` (one return a cycle) and ``workload``
   * - R4
     - Of two back-to-back operations with all six sources in bank 0, the second
       reached the FMA inputs 9 cycles after its port register, against a bound of 7.
     - serious
     - The bound is stated for an operation not held by older ones, its own bank and
       uniform-SRAM conflicts included.
     - bench run ``latency`` (asserts the bound, reports the worst case of the rest)
   * - R5
     - An FMA with two uniform sources in the even SRAM needs two reads of a
       single-port SRAM in one cycle. With even uniform reads every cycle, a
       register-port write never got the SRAM and ``cfg_ack`` never came.
     - serious
     - T1 holds one cycle for each extra read of one uniform SRAM, and a waiting
       register-port write takes the SRAM after at most four cycles.
     - bench run ``uniform``
   * - R6
     - A pulse on ``rst_n`` while OFF, with the rail removed, sent the controller to
       ON and opened the clamps onto an unpowered partition. A top reset in ON also
       left the partition queues full while the top's credits went back to full.
     - serious
     - A reset enters OFF, which is left only through RESTORE (rail good, partition
       reset, then clamps open). DRAIN is entered on the level of ``pwr_req``.
     - bench runs ``reset_clk`` and ``power``, and the power-cycle simulation on the
       final netlists (``make power-cycle``, 10 of 10 in release 1.1 on the layouts
       of runs part-signoff-8 and top-signoff-5)
   * - R7
     - With synchronous resets, a fall of ``rst_n`` reached the ready registers only
       at the third edge, so three operations and three returns were accepted during
       reset. ``cfg_ack`` had a window of 10 to 15 ns.
     - serious
     - Reset synchronizers with an asynchronous clear, off the chains and bypassed by
       ``scan_mode``, gate the ready outputs, ``lsu_valid`` and ``cfg_ack`` directly.
     - bench runs ``reset_clk`` and ``reset_cfg`` (no handshake while its reset pin is
       low)
   * - R8
     - The power-cycle simulation forced partition outputs unknown for the whole of
       OFF, so unknowns passed the clamps in the cycles before they closed and a
       correct design failed.
     - minor
     - Force unknowns only while the clamps are closed, from their closing until the
       partition reset ends in RESTORE.
     - power-cycle simulation on the final netlists (``make power-cycle``, 10 of 10 in
       release 1.1 on the layouts of runs part-signoff-8 and top-signoff-5)
   * - R9
     - SRAM power was counted twice (Liberty figure plus stated figure), and the IR
       split gave the top too little. The top's grid alone was expected to drop 1.5
       to 3.0% against its share of 1.6%.
     - serious
     - Each SRAM counts at no less than its stated figure, so only the 64x256 gets
       1.0 mW added. The split is 2.25% top and 0.75% partition at 1.25 times peak,
       1.8% and 0.6% at workload power.
     - signoff's ``ir`` check at both levels, fed from the bump positions at the top
   * - R10
     - M1 and M2 rails and M6 straps all run east-west, and M5 straps were planned
       only over the SRAMs, so no standard-cell row reached the grid.
     - serious
     - Vertical M5 straps across the whole partition join the rails, the SRAMs' M4
       stripes and M6.
     - signoff's ``grid`` check at the partition, and the flow's check for unconnected
       supplies in CI
   * - R11
     - The credit loop between the top and the instruction queue closes in exactly
       four cycles against a four-entry queue, so any extra delay stalls issue.
     - minor
     - The queue has at least five entries (six are built).
     - bench run ``workload`` (no credit stall at full issue rate)

Second reading
--------------

A second reading of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - finding
     - failing case
     - severity
     - fix or decision
     - status
   * - S1
     - The top's tree is balanced against the partition's insertion delay, but the
       logic and GPU rails are regulated apart. With the partition 25% slower its
       capture clock arrives about 50 ps late, hold fails on top to partition paths and
       partition to top paths lose the same in setup, while every run with both levels
       at one corner passes.
     - serious
     - A flat timing run at mixed corners (top fast with partitions slow, and the
       reverse) in the project's flat-timing script, with 50 ps of skew kept in the
       boundary budgets.
     - Fixed in the top's repair. Paths into a partition are repaired with 50 ps more
       hold uncertainty at its clock pin, and paths out of it with a 50 ps minimum
       delay from its clock pin. ``make flat-mixed``
       (*Flat timing and the SLVT share*) times the boundary of the routed levels at
       opposite corners: hold passes with the top at SS and the partitions at FF
       (+9.5 ps, where it missed by 7.8 ps on 34 paths from the partitions' load-store
       queue before the minimum delay) and in the reverse case, and setup passes both
       ways. Signoff's ``slack`` check times each level alone and cannot see this
       case. With the clock gates of release 1.2 the partitions' trees spread 115 ps
       between FF and SS, and the same paths missed by 18.0 ps again; since release
       1.2.1 the top's final stage repairs hold at the mixed corners themselves, and
       ``make flat-mixed`` passes (*Layout flow*, section Top back end).
   * - S2
     - With collectors dispatching out of order, a later load could overtake an
       earlier store to the same address on the load-store port.
     - serious
     - None needed. P3 to P5 run strictly in order (*Elko-ORF microarchitecture*,
       section Pipeline), and beats keep the order of the operations (*Elko-ORF
       interface*, section Load-store port).
     - Handled by design. Covered by bench run ``order``.
   * - S3
     - After a reset of ``clk`` alone, an old load return with the same tag could be
       taken for a new load, and a store could lose its data beat across the reset.
     - serious
     - The load-store unit must be reset by the same ``rst_n`` and drop this core's
       outstanding loads and partial stores (*Elko-ORF interface*, section Reset).
     - Fixed in the interface. Covered by bench run ``reset_clk``.
   * - S4
     - An early wake-up: ``pwr_req`` falls while the rail is still good but on its
       way down. RESTORE opens the clamps, and then the rail collapses under them.
     - serious
     - The PMIC keeps ``pwr_req`` at 1 until the rail is back or was never removed,
       and the controller closes the clamps and goes to OFF whenever
       ``pwr_rail_good`` falls in ON, DRAIN or RESTORE.
     - Fixed in the interface and the power controller. Covered by bench run
       ``power``.
   * - S5
     - A forced write-back for an older operation takes the bank of a younger
       operation that has three sources in that bank. The younger one reaches the FMA
       inputs after 8 cycles although it met the plan's stated conditions.
     - minor
     - A dispatch that finds the buffer full waits while the P3 operation reads on its
       own and still has a bank source in the oldest written entry's bank, so the
       forced write-back never takes a read from such an operation (*Elko-ORF
       microarchitecture*, section Bypass buffer and banks, rule 3). The bound's
       conditions are restated in *Elko-ORF interface*, section Latency.
     - Fixed for an operation that reads on its own. Bench run ``latency`` runs this
       case (7 edges), and the bound assertion checks the bound in every bench run.
       The pipeline model holds the bound as an invariant at two entries (``make
       model``), and its fault FORCED_OVER_READ, the old priority, breaks it (``make
       model-faults``). With the old priority the partition's assertion that such an
       operation loses a read only to its own earlier source fails in the partition
       unit test and in bench run ``latency``. An operation that starts in the slot
       freed by the dispatch is still exposed (L2). Since the write-back candidate
       changed for L2, the S5 stream's write-back goes to bank 2 and no longer meets
       the wait. The wait is reached by the L2 remainder case in run ``latency`` and by
       run ``banks``, and both fail with the wait taken out.

Review of the latency-bound change
----------------------------------

The change for case S5 was reviewed against the requirements and against the
conditions that finding R4 set for the bound: sources not pending, the instruction
queue empty on arrival and a free buffer entry at dispatch. Cases were worked through
the RTL and run in scratch testbenches of the partition and the top level, in variants
of the pipeline model and in the performance model. The register-port take was counted
from the T1 timing rather than simulated, and nothing was run on netlists.

Two of the four additions to the conditions follow from R4. T1 holds an operation whose
destination waits for a result, and R4 already asked for a clear scoreboard, so the
destination belongs in condition 1. Counting from the port register leaves out only the
cycles in the skid buffer's second entry, where an older operation holds T1, and the
requirement itself counts from the port register. The strict reading of condition 2
hides a miss (L2), and the claim for the load-store port does not hold (L1).

Where rule 3 applies it works. In about 240,000 operations of random partition traffic
with ``lsu_ready`` at 1, every operation that met the three conditions and was not
behind a load or store waiting for room reached its inputs within 7 edges, counting the
most that its uniform sources could add at T1, and every run drained. The performance
model gives 0.963 operations per cycle with either priority.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix or decision
     - status
   * - L1
     - Four stores are accepted back to back, the first with its data in a bank, and
       then a store whose address and data are even uniform registers. With
       ``lsu_ready`` at 1 throughout, the load-store queue holds three beats after each
       store from the second on, so every later store waits one cycle for room. The
       last store waits behind the third and fourth and then once more for itself. It
       enters the load-store queue 8 edges after it entered the port register,
       although it meets all three conditions. Each store waits at most one cycle, as
       the latency section says, but the waits of the two operations in the collector
       slots ahead add to the operation's own. Bursts of stores in the bench's own
       traffic, the sustained workload included, give the same 8 edges, and random
       partition traffic reaches 9 with a register-port take.
     - serious
     - A load or store takes credits for its beats when it leaves T1, and leaves only
       while enough are left, so it never waits for room at dispatch and never holds a
       younger operation there (commit 50b9ea3). One that finds too few credits waits
       in the port register on its own account, and the operations behind it wait in
       the skid buffer, where their count has not started. The load-store queue grew
       from 4 to 6 beats and a credit comes back at the edge that takes its beat, so
       that a burst of stores with immediate sources still leaves one beat an edge
       (commit d9cf4dd). Bursts of stores that read banks lose some throughput (store
       bursts 0.667 in the performance model, 0.800 before).
     - Fixed. The bound check fails any dispatch that waits for room and no longer
       leaves out operations behind a load or store. Bench run ``latency`` has the
       store burst of this case.
   * - L2
     - A stream of MOVs keeps the buffer full, and an FMA with its three sources in
       bank 0 is accepted right behind the last MOV, so it is written into the queue at
       the edge at which that MOV leaves P3. In its first P3 cycle the MOV two places
       ahead dispatches from the FMA's collector slot and forces a write-back into bank
       0. The FMA has not started, so rule 3 does not hold that dispatch, and the FMA
       loses all three reads for the cycle. It reaches the FMA inputs 8 edges after it
       entered the port register. The strict reading of condition 2 leaves this FMA
       out of the bound, and with it every operation that issues right behind another,
       although R4's condition and the requirement include it.
     - minor
     - The write-back candidate is the oldest written entry outside the banks that the
       P3 operation still reads, whether it reads on its own or starts in the freed
       slot (commit 50b9ea3). When every written entry lies in those banks the forced
       write-back still takes one of them. A deferred write-back and a holding register
       were tried for that remainder and each moved the miss to another stream (run
       l2-attempts).
     - Open miss after three attempts, listed in ``signoff/pending`` with 8 edges.
       Bench run ``latency`` has the stream of this case, which now takes 7 edges, and
       the remainder, which takes 8 and is counted apart as the listed miss.
   * - L3
     - Condition 3 requires a free entry when the operation dispatches. An FMA that
       found the buffer full, waited under rule 3 and then took an entry freed by an
       early write-back meets that wording, but the pipeline model drops it from the
       bound. Condition 1 does not say in which cycle the scoreboard is read. An
       operation whose bank sources all hit, one of them in the oldest written entry's
       bank, makes a full-buffer dispatch ahead of it wait a cycle, and then dispatches
       one edge later itself. A buffer hit can therefore add an edge, which the latency
       section's count does not allow for.
     - minor
     - The conditions should name their cycles (condition 1 in the first T1 cycle,
       condition 3 in every P5 cycle) and the count should include the hit. The total
       stays within 7 edges, since such an operation has at most two uniform sources.
     - Fixed in the wording: condition 1 is read in the first T1 cycle, condition 3 in
       the first cycle in which the operation is ready to dispatch, and the count allows
       for the hit. Random partition traffic found no miss under either reading of
       condition 3, and at most 6 edges for operations delayed by a hit.
   * - L4
     - With two queue credits no three operations issue back to back, and at two
       entries an operation behind a P5 that finds every entry reserved drops out of
       the bound. With condition 2 read as R4 did, the pipeline model still passes at
       two entries, and with three credits at two and at three entries. It therefore
       cannot show L2, and L1 lies outside it with the loads and stores.
     - minor
     - *Protocol and performance models* should say that the bound check reaches
       neither back-to-back issue nor load-store waits.
     - Fixed in the wording of *Protocol and performance models*. ``make model`` passes
       and the fault FORCED_OVER_READ is caught in 3 s at two entries, so the model does
       hold rule 3 to the bound where the interface specification states it.

Review of the load-store credits and the write-back candidate
-------------------------------------------------------------

The fixes for L1 and L2 (commit 50b9ea3, with the queues at eight beats and the credit
back an edge after its beat) were reviewed against the requirements, the plan and the
changed specification. Cases were worked through the RTL and run in scratch testbenches
of the top level: store streams with both sources in one bank, 24 of them with
``lsu_ready`` at 1; mixed traffic of 70% loads and stores with ``lsu_ready`` at 45%,
a DRAIN cancelled by ``pwr_req`` and a reset of ``rst_n`` with every credit taken, for
five seeds; and operation streams under the bench's looser reading of condition 2, with
register-port accesses at every phase. Timing, the models, netlists and other lane
counts were not looked at.

The credit count came back to eight at the end of every run, with no load or store
waiting for room in P5 and none issued without credits. A flush, a DRAIN and a reset
clear or drain the credits together with the queues and the output stage. A load or
store that waits for credits holds only operations in the skid buffer's second entry
or at the pins. The candidate keeps the order of writes to a register, since one entry
holds each tag, and it does not break rule 3's argument against deadlock or a load
return's drop. An entry whose bank P3 keeps reading can stay in the buffer for a long
time, which is harmless because it stays readable. The remainder of L2 is stated
correctly, and under the interface's strict reading of condition 2 an operation always
starts P3 on its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix or decision
     - status
   * - L5
     - A stream of stores whose address and data lie in one bank, with ``lsu_ready``
       at 1, left 48 beats in 53 cycles, one idle cycle after every eight. Such a store
       enters its load-store queue five edges after issue and its beats leave at six
       and seven, so two credits come back for reuse only after nine edges. The
       microarchitecture claimed one beat an edge for such a stream, and the interface
       one store every two cycles.
     - minor
     - The queues were cut to six beats for the floorplan's utilization (run
       part-signoff-7), and a credit now comes back at the edge that takes its beat
       (commit d9cf4dd). The texts now claim one beat an edge only for stores with
       immediate sources and say that stores that read banks wait at T1 now and then.
     - Fixed in the wording. Store bursts in the performance model run at 0.667.
   * - L6
     - Under the bench's looser reading of condition 2, an operation without bank
       reads whose own count is already 7 edges (three uniform sources in one SRAM and
       a register-port take) is written into the queue at the edge at which an older
       FMA with bank sources leaves P3. It is complete after one P3 cycle, but it
       dispatches after the older one, which is still in P4, and reaches its inputs 8
       edges after its port register. The bench's bound check fails it (13 times in a
       sweep of the register port's timing).
     - minor
     - None landed. Three attempts were made on scratch branches (run l6-attempts): a
       later register-port take and a later issue do not close it, and overtaking at
       dispatch closes the reviewed case but gives up dispatch in order and leaves a
       case open by hand count. Under the interface's strict reading it is outside the
       bound.
     - Open miss, listed in ``signoff/pending`` as ``latency_bound_in_order_wait``.
       The last case of run ``latency`` reaches it, and the bound check counts it as
       that listed miss at 8 edges.

Review of the six-beat queues
-----------------------------

The queues of six beats with the credit back at the edge that takes its beat (commit
d9cf4dd) were reviewed against the requirements and the changed specification. A
scratch checker was bound into the top, which required at every edge with the clamps
open that the sequencer's credits, each partition's queue count and the beats issued but
not yet in its queue add up to exactly six, that every partition pops with partition 0,
and that no load or store waits in P5 for room. It ran with the 12 bench runs, run
``random`` with seeds 3 to 14, and a scratch run that switches ``lsu_ready`` between 0
and 100% under 70% loads and stores, resets ``rst_n`` with every credit taken and a
full queue, cancels a DRAIN with full queues, drains to OFF and drops the rail in ON
with no credit left. Timing of the credit path, netlists, the models, other lane counts
and a reset of ``rst_n`` during DRAIN or RESTORE were not looked at.

The sum held in every partition at every checked edge, no dispatch waited for room, and
the credits were six at the end of every run, with a credit returned and reused at the
same edge up to 1,872 times in a run. Partition 0 stands for all four only while they
run in lockstep, which the bench checks in simulation, as before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix or decision
     - status
   * - L7
     - *Elko-ORF microarchitecture* said that stores which read banks, or four stores
       in a row among other operations, wait at T1 now and then. Four stores with
       immediate sources in a row also wait, because their eight beats exceed six
       credits (the fourth spent 3 cycles at T1 in a scratch run).
     - minor
     - State that any four stores in a row wait for two beats to leave, and that stores
       which read banks also wait now and then in a long stream.
     - Fixed in the wording.
   * - L8
     - The change raises the partition's placed utilization to 65.6% against 63%. Six
       beats is the smallest queue that keeps stores with immediate sources at one beat
       an edge with the credit back at the same edge.
     - minor
     - Keep six beats and list the utilization.
     - Closed by the clock gating of release 1.2 (*Review of clock gating*): 61.9%
       after placement and repair, held by the floorplan check at 60 to 63.5%.

Review of clock gating
----------------------

The change puts each of the 36 SRAMs behind its own clock gate enabled by the SRAM's chip
enable, lets synthesis gate register groups that share a load enable, and keeps the top's
four partition gates for lanes-off and OFF. It was reviewed against the requirements,
*Elko-ORF plan* (sections Clocks, Modes, Resets, Power domains and clamps, SRAM power,
IR-drop split and Scan chains), *Elko-ORF microarchitecture* (sections Clock gating,
Bypass buffer and banks and Top level) and *Elko-ORF interface*, on the RTL and on the
layouts built from it (the partition and the top to their final databases, and the
partition's power run at the workload).

We timed the routed netlists of both levels with their parasitics at SS in the static
timer, against the functional constraints: every path into a gate's enable, and the paths
into and out of the SRAMs. We traced the gates' test pins, their fan-out and the reset
logic of the gated flip-flops through both routed netlists. The 12 bench runs passed on
the RTL, and runs ``reset_clk``, ``power`` and ``workload`` ran again with scratch probes
bound into the partitions and the uniform-register block, which count SRAM edges while
the logic behind them is held in reset (each run still ended with BENCH PASS). The
project's scan shift, power-cycle and reset-from-X simulations ran on the routed netlists
of this build, and a scratch gate-level testbench started the partition from unknown
state, held its clock low, and then gave it the 16 reset edges of RESTORE.
That testbench was seen to fail with the reset left out (205 of 205 reset flip-flops
unknown). The probes and the testbench are not in the repository. Timing at the fast and
typical corners, the shift and lanes-off modes, the flat and mixed-corner runs and the
equivalence of the routed netlists were only read where reports existed, or not looked at
(see below). Nothing was run in the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix or decision
     - covered by
   * - G1
     - The uniform SRAMs count far below their stated 1.5 mW for IR. Behind its gate a
       ``fakeram7_256x32`` draws its leakage of 0.129 mW plus 2.96 mW times its access
       rate. Run power-1 measured 22.4% for the workload, which gives 0.79 mW, and the top
       adds an allowance only to the ``fakeram7_64x256``. The top's IR check would
       therefore run with 1.42 mW less on ``VDD`` than *Elko-ORF plan*, section IR-drop
       split, requires.
     - serious
     - Fixed. The top's configuration adds 0.75 mW to each ``fakeram7_256x32``, which
       lifts the measured 0.802 mW to 1.55 mW, and its power goal subtracts it again.
       The allowance is fitted to the workload's activity, as for the bank SRAMs (G2).
     - The top's ``ir`` check (top-signoff-7)
   * - G2
     - The partition's 1.85 mW for each ``fakeram_256x64`` is fitted to this workload's
       access rates. The lowest SRAM of the partition's power run draws 0.6508 mW
       (``g_bank[1].g_sram[0]``), so it counts at 2.5008 mW, 0.0008 mW above its stated
       2.5 mW. An SRAM accessed in less than about 17.6% of the cycles counts below
       2.5 mW, and run power-1 measured banks at 17.0% to 17.5% in release 1.1. A change of
       the operation mix or of the write-back rules can therefore break the rule with no
       check noticing.
     - minor
     - Raised to 1.9 mW, which counts the lowest SRAM at 2.55 mW. The allowance stays
       fitted to the workload's measured activity, and *Elko-ORF plan*, section SRAM
       power, gives the access rate below which it would have to be raised. This is an
       open weakness. No check catches a workload that falls below that rate.
     - The partition's ``ir`` check (part-signoff-10)
   * - G3
     - The top still counts each partition at 45.8 mW, its ungated power from
       part-signoff-8. The partition's power run of this change gives 20.95 mW at the
       workload. The drop on ``VDD_GPU`` is then overstated, which is safe, but the block's
       target of at most 150 mW (*Elko-ORF plan*, section Clock gating) cannot be shown
       from the top's report, which starts at 4 x 45.8 = 183.2 mW before the top's own
       power.
     - minor
     - Fixed. The top counts each partition at 36.15 mW, its workload power plus its
       SRAMs' allowance, and its goal ``workload_power_mw`` subtracts every allowance.
     - Goals ``workload_power_mw`` and the ``ir`` check (top-signoff-7)
   * - G4
     - *Elko-ORF plan*, section SRAM power, still says that the clock is never gated,
       that the bank and uniform SRAMs count at 3.09 mW and that only the 64x256 gets
       1.0 mW added. Its table (24.7, 14.4 and 113.2 mW) and finding R9 say the same. The
       limits now add 3.9 mW to the 64x256 and the partition 1.85 mW to the 256x64, and
       gated SRAMs at the workload lie far below 3.09 mW.
     - minor
     - Fixed. The section now gives each SRAM's workload power, its allowance and the
       power counted for IR.
     - Reading of the plan against the sign-off configurations
   * - G5
     - The plan's budget for an enable into a gate, "at least 680 ps", is 909 ps less the
       136 ps lead, 63 ps of setup and 27 ps of uncertainty. It leaves out the launching
       flip-flop's clock-to-output (35 ps in the stage budgets, 60 to 85 ps in the routed
       paths), and the gate's setup reached 66.6 ps at the bank SRAMs' gates, 68.4 ps at
       the uniform SRAMs' and 82.0 ps at a load-return SRAM's, against "up to 63 ps". The
       budget is about 645 ps, not 680 ps.
     - minor
     - Fixed in the plan (about 630 ps with the clock-to-output and 82 ps of setup). No
       design change, since every enable passes (below).
     - Sign-off's ``slack`` check, which times every gate's enable
   * - G6
     - The top's worst setup path fell from +27.9 ps in release 1.1 (``op_data`` into
       the odd uniform SRAM's address) to +5.0 ps in this build, from ``op_valid`` into
       ``addr_in[3]`` of the same SRAM. That SRAM's clock now comes through its gate and
       one buffer at 470.6 ps, 63 ps ahead of the registers' mean arrival of 533.9 ps, to
       which the 410 ps input delay is referred. The gate's own enable from
       ``op_data[1]`` passes with +19.0 ps. The plan names the enable as the tightest
       path, but the address is tighter, and neither path from the pins into a uniform
       SRAM has a budget in the stage table.
     - minor
     - Fixed. The stage budgets now give the paths from the pins into the uniform
       SRAMs. Gating the sequencer's registers had deepened the tree behind them and put
       hold buffers on the decode that these paths share, so the top gates only its
       queues (the load-store output stage and the load-return path), and hold at the
       uniform SRAMs' inputs is padded at their pins. The top's setup at SS came back to
       +45.0 ps in the flow's final report.
     - Sign-off's ``slack`` check and goal ``setup_slack_ns`` at the top
       (top-signoff-7)
   * - G7
     - *Elko-ORF microarchitecture* says that the SRAM enables are 0 in reset, so the SRAMs
       see no edge until the first access. In bench run ``power`` a probe saw both SRAMs
       of bank 2 in every partition clocked and written at 3.64 us, at the first edge of
       RESTORE (restore count 0) with the partition reset held. The enables of that edge
       come from the state that the partition had when its clock stopped. After a real
       power cycle that state is random. The bank registers are undefined after every OFF,
       so no result is wrong.
     - minor
     - Fixed in release 1.3.1 by change G7, a metal-only ECO on spare cells: each bank's
       enable is ANDed with ``rst_n`` before the SRAMs' gates and chip enables
       (*Elko-ORF microarchitecture*, section Clock gating). A design assertion guards it,
       since the testbench is held at release 1.1.
     - The assertion, which fails bench run ``power`` on the release 1.3 RTL; the power
       cycle's SRAM check (``+sram_reset_check``), which fails on the release 1.3 netlists
       and passes on G7's; ``eco/g7/mutants`` (*Elko-ORF verification*, section
       Change G7)

The enables reach their gates in time. In the routed partition at SS the worst bank SRAM
gate enable (``g_bank[3].g_sram[1]``, from ``p3_done`` through the arbiter) has +89.0 ps
and the worst register gate +102.9 ps, and hold at every enable has at least +151 ps. The
gate sits 65 ps ahead of its SRAM's clock pin, and the tree report puts the gates up to
135 ps ahead of the latest register, as the plan says. In the top the uniform SRAM gates
have +19.0 ps and every other gate at least +68.2 ps. No path into any gate's enable
starts at the other clock or at an asynchronous input, so no gate can clock on a
crossing. Hold into the SRAMs, whose clocks now come later than the flip-flops', has at
least +73 ps at SS, and no SRAM pin is among the 20 worst hold paths of either level's
final report at FF.

Every register with a reset gets its reset. In the partition 160 of the 205 flip-flops
with a synchronous reset sit behind synthesized gates, and the enable of each such gate
reaches ``rst_n``. In the top none of the 2,287 flip-flops with a reset is gated. From
unknown state, with the clock held low so that each gate's latch loads its enable, the
routed partition had all 205 reset flip-flops known and ``idle`` at 1 after the 16 reset
edges of RESTORE. The power-cycle simulation (10 of 10) and the control outputs from
unknown state (8 of 8) passed on the routed netlists of both levels. In OFF and lanes-off
the top's gate holds the partition's clock pin low, so every gate inside it outputs 0 and
no partial pulse can reach a flip-flop or an SRAM when the gate closes.

Scan shift reaches every flip-flop. All 1,097 gates of the partition (1,089 for registers
and 8 for SRAMs) and all 285 of the top (277 for registers, 4 for SRAMs and the 4
partition gates) take ``scan_en`` on their test pin through buffers only, without an
inversion, and each register gate drives four to six flip-flops. The scan-shift
simulation passed all 36 checks on the routed netlists, with chains of 1,867 or 1,868
flip-flops and 81 on ``cfg_clk``. In shift every SRAM sees every edge with the chip and
write enables that the chains hold, as before the change, so the uniform registers do not
survive a scan load, which the interface does not promise. In capture the gates follow
their functional enables. The fall of ``scan_en`` before the capture edge is not timed in
any mode, for the gates as for the flip-flops' scan enables, and was not looked at
further.

The bank traffic is unchanged. The gate's enable is the chip enable that the arbiter
already drove, one grant per bank and cycle, so the forced write-back, the P3 read, the
load-return write and the early write-back of rules 3 to 7, and back-to-back accesses,
give the SRAM exactly the edges that its ``ce_in`` selected before. All 12 bench runs
passed, with 0.954 operations per cycle in run ``workload``. Note that the SRAM models
make the read data unknown on an edge without an access, and a gated SRAM no longer sees
such an edge in functional simulation, so that check now fires only in shift.

Not run: timing at TT and FF and in the shift and lanes-off modes (the sign-off run of the
partition was still under way), the flat and mixed-corner runs, and equivalence. The build
holds a proof of the partition's synthesized netlist with its 1,089 gates, none of its
routed netlist and none of the top's.

The review read the build in which the top gated 1,505 register bits behind 277 gates.
For G6 the top's gating was then narrowed to its queues, 1,172 bits behind 217 gates, and
the sign-off runs of release 1.2 cover that build.

Review of the spare cells and change G7
---------------------------------------

Release 1.3 puts spare cells into both levels, and release 1.3.1 uses them for change G7, a
metal-only edit of the routed partition that holds each bank SRAM's gate enable and chip
enable at 0 while ``rst_n`` is low. Both were reviewed against the requirements, *Elko-ORF
plan* (sections Spare cells, Resets and SRAM power), *Layout flow* (sections Spare cells
and ECO stage) and *Elko-ORF microarchitecture* (sections Bypass buffer and banks, Top
level and Clock gating), on layouts built from commit b6db96f.

We built the partition to its GDS and ran the G7 edit on that final database, so that the
pair is consistent. The partition's stages, its G7 stage and the top's stages were compared
spare by spare and tie net by tie net. We timed the G7 stage at SS, TT and FF with its
extracted parasitics against the functional constraints, as the ECO stage does, and ran the
spare check and the floorplan check on it and on planted variants. Two scratch metal-only
edits ran on the final database as stages of their own, one clocking a spare flop from an
SRAM gate's leaf net and one stitching a spare flop into a chain. The power-cycle,
reset-from-X and scan-shift simulations ran on the G7 partition netlist with the top's
release 1.3 netlist. The power cycle ran again with a scratch probe that counts SRAM clock
edges while a partition's reset is low, on the G7 and on the release 1.3 partition netlist.
Bench run ``power`` ran on the patched RTL and on a variant without the AND. The
equivalence checker compared the G7 netlist with the patched RTL and with the frozen RTL.
The probe, the edits and the variant are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - finding
     - failing case
     - severity
     - fix or decision
     - covered by
   * - E1
     - After a rebuild of the partition at b6db96f, the G7 stage ends at +18.7 ps setup at
       SS, against the sign-off goal of +20 ps. The worst path runs from ``rst_n`` through
       the reset net that also feeds the NAND2s of banks 0 and 2 (45 loads, 218 ps of
       slew), the NAND2 (100 ps) and INVx4 of group g38 and the enable's own buffer into
       the gate of ``g_bank[1].g_sram[1]``, whose enable had +84.6 ps before the edit.
       Every bank gate enable lost 59 to 76 ps, and every chip enable 61 to 80 ps. The
       setup at FF fell from +328.2 to +279.9 ps and at TT from +247.5 to +193.7 ps. The
       stage's own figure after the edit, on estimated wires, was +31.4 ps. The +33.9 ps
       given for the change came from an earlier final database, on which the edit chose
       groups g01, g44, g37 and g28 (now g01, g38, g20 and g28), so the result moves by
       about 15 ps with the placement. The stage notes a miss only below 0 ps.
     - serious
     - Fixed. Where a bank's enable comes from an OR2 (banks 0, 1 and 3), the edit now
       takes the OR2's inputs into a spare OAI21 with ``rst_n`` and drives the loads from
       a spare INVx4, so that the gating costs about one stage; bank 2 keeps the NAND2 and
       INVx4. On the release 1.3 partition that ends at +31.3 ps in the stage and +39.2 ps
       in sign-off, where the NAND2 form ended at +9.8 ps. An AND2 beside each clock gate
       was tried too: rst_n, which reaches the partition 250 ps into the cycle, could not
       be brought north through the RVT spares in time (-32.3 ps). A metal-only stage now
       fails below ``eco_setup_goal`` and ``eco_hold_goal`` (+20 and +8 ps for G7), and
       the G7 stage is redone whenever the final stage changes.
     - Sign-off goal ``setup_slack_ns`` of the G7 configurations (run release-1.3.1), and
       the stage's own goals, seen to fail with a goal of +40 ps
   * - E2
     - The edit takes the NAND2's second input from the nearest net that carries ``rst_n``
       through buffers and inverter pairs. Only six such nets exist (127 loads), and the
       nearest of their pins lies 121.8 um from bank 0's group g01 (122.1 um on the earlier
       database). The branch raised the wire capacitance of that reset net from 9.9 to
       45.2 fF (27.3 to 65.4 fF in all at SS). Its 42 other loads still have about +200 ps,
       but the branch is on the path of E1.
     - minor
     - Fixed in release 1.3.1 (see E6). The gates no longer tap the reset tree: a spare
       BUFx4 behind the partition's input buffer serves banks 1 to 3, and bank 0's gate,
       121 um away, takes ``rst_n`` through a spare INVx4 beside the input net and a spare
       INVx2 beside the gate. A second BUFx4 in the middle of bank 0's wire was tried and
       was slower (-32.6 ps in the flat run).
     - The G7 stage's log, which gives each branch and its distances; flat timing on the
       G7 netlist (run release-1.3.1)
   * - E3
     - The design assertion checks the gate's enable and ``ce_in``, which the patch defines
       as ``bank_enable && rst_n``, so it can fire only when that AND is missing, and it
       does not look at the SRAM's clock. Without the AND it did fire in bench run
       ``power`` (``u_part0``, ``g_sram_check[2].g_sram[0]``, at 3.64 us), and with the
       patch the run passes. It is not in the netlists, and the power-cycle simulation has
       no check on the SRAM clocks. With the scratch probe, the release 1.3 netlist gave 32
       SRAM clock edges in RESTORE with the reset held (every SRAM, at the first edge of
       the first RESTORE, with ``ce_in`` unknown) and the G7 netlist none, and both passed
       11 of 11 checks. The second RESTORE reaches no SRAM edge in either netlist, because
       the simulation keeps the partitions' state through OFF, where they stopped idle. At
       the first clock edge of the simulation, before the power controller has loaded its
       reset, both netlists clock all 32 SRAMs with ``rst_n`` and ``ce_in`` unknown.
       Neither the change nor the assertion covers that edge, and the assertion holds there
       without checking anything.
     - minor
     - Fixed. With ``+sram_reset_check`` the power cycle fails on any SRAM clock
       edge with a partition's reset held: 32 on the release 1.3 netlists, none on G7's,
       and CI's ``eco`` step runs it on the G7 netlist. The edge before the first reset is
       left out, since the banks are undefined after power-up. After release 1.3.1 the
       partitions' flops take random values while the rail is off (*Netlist
       simulations*, section Partition state lost with the rail): at seeds 2 and 4 the
       release 1.3 netlist then clocks eight SRAMs at the first edge of the second
       RESTORE, and the G7 netlist none at seeds 1 to 5; CI runs G7
       at seeds 1 and 2.
     - Bench run ``power`` on the patched RTL; the power cycle with ``+sram_reset_check``
   * - E4
     - ``make equivalence`` proves only the final stage against the frozen RTL, and no rule
       proves the G7 stage. With the frozen synthesis's stage hints, the G7 netlist against
       the patched RTL was inconclusive when its 600 s budget ran out, with 1,224 registers
       unpaired. With the patched synthesis's hints it was proved equivalent in 29 s, and
       against the frozen RTL it was found different in 86 s at
       ``g_bank[0].g_sram[0].u_ram.ce_in``, as it should be.
     - minor
     - Fixed. ``make eco-g7-equiv`` proves the G7 netlist against the patched RTL with the
       patched synthesis's hints (equivalent in 48 s), and CI's ``eco`` step runs it; the
       same netlist against the released RTL is not equivalent (164 s).
     - Sign-off's ``equiv`` in the G7 configuration (6 of 6) and ``make eco-g7-equiv``
   * - E5
     - *Elko-ORF microarchitecture*, section Clock gating, still says that the SRAM enables
       do not depend on the reset and that a bank can be accessed at the first edge of
       RESTORE, and G7 above says that no design change was made and no test covers the
       case. *Layout flow*, section ECO stage, does not describe the metal-only mode, the
       held wires, ``make eco-g7`` or the G7 stage. The G7 settings say that wires within
       3 um of the edited pins are held, but every net whose wires meet the box of an
       edited net's pins, grown by 3 um, is held. With the 24.5 x 135.5 um box of the
       tapped reset net that was 21,153 of 44,738 nets.
     - minor
     - Fixed: *Elko-ORF microarchitecture* (Clock gating), the G7 row above, *Layout
       flow* (Metal-only ECOs) and the G7 settings' comment now say what is built and held.
     - Reading of the documents against the G7 stage
   * - C1
     - A fix that needs a flop beside an SRAM gate finds one. Every bank SRAM gate has a
       spare ``SDFHx1`` within 0.9 to 5.4 um and a ``DFFASRHQNx1`` within 0.8 to 4.1 um in
       its anchored group. A scratch edit clocked ``spare_g00_sdff`` from the leaf net of
       ``g_bank[0].g_sram[0]``'s gate (7 sinks, leaf buffer 4.3 um away), with its D on the
       gate's enable and QN into the group's INVx2. It routed with no violation, moved the
       gate's clock by +0.3 ps and the SRAM's by +1.0 ps at SS, and left the worst slack at
       +55.3 ps setup and +14.4 ps hold. Such an edit routes a clock net again, which a
       configuration that keeps ``clock_tree`` frozen, as G7's does, is meant to refuse
       (sign-off was not run on it). The ``SDFHx1`` has no reset, the nearest net with
       ``rst_n`` uninverted lies 121.8 um from group g01 (E2), and the ``DFFASRHQNx1``
       would take the synchronous ``rst_n`` on an asynchronous pin. A used spare flop stays
       off the chains, so no scan load reaches it, and no check reports it.
     - minor
     - Open, and written down here: a flop fix takes its clock from the leaf net of the
       logic that it serves and a reset term from a gate of the same group, its
       configuration must leave ``clock_tree`` out of the frozen list with the reason, and
       the used flop is not scan-tested. G7 needs no flop.
     - The scratch edit only
   * - C2
     - The spare check has three gaps. First, ``--allow-used`` and ``--used`` accept a used
       spare with an input on no net: with ``spare_g01_nand2/B`` taken off its net the G7
       DEF still passed 9 of 9 (the list shows ``B on no net``). Second, the distance is
       measured to every group whatever it has left: after G7 the farthest row point from a
       free NAND2 or INVx4 is 24.0 um (at 43.4, 58.2 um), against the 16.1 um that the
       check reports, so one more such fix nearby breaks the 25 um radius unseen. Third,
       the ECO'd DEF is checked only by hand with
       ``PART_STAGE=g7 SPARE_OPTIONS=--allow-used``. The plan's 15.0 um is the insertion's
       estimate (15.3 um in this build). The check, on the legalized groups, gives 16.1 um.
     - minor
     - Fixed. A used spare with an input on no net now fails (``floating``), CI's
       ``eco`` step runs the check on the G7 stage, and the plan quotes the check's 16.1
       and 24.3 um. After release 1.3.1 the check also measures each kind over the groups
       where it is still free (``free``). On the G7 stage that fails: the edit took five
       of the 45 INVx4, and a row site at (41.8, 57.1) um lies 25.13 um from the nearest
       free one (NAND2 18.0, OAI21 19.0, BUFx4 22.6 um), so it stands in
       ``signoff/pending``. The plan should have held a second INVx4 in the groups beside
       the SRAM gates, where a gating fix needs a driver for the gate's enable.
     - ``tests/spares/run`` (cases ``float_allowed``, ``drain_allowed`` and
       ``use_reach``, 42 of 42); ``make PART_STAGE=g7 SPARE_OPTIONS=--allow-used
       orf_part-spares``
   * - C3
     - The floorplan check finds a spare flop on a chain, but only at placement. A scratch
       edit stitched ``spare_g00_sdff`` between two flops of chain 0 in metal. It routed
       clean, and the check on that database failed with 1 spare flop on a chain and the
       chain at 1,716. The check reads only the repair stage, and on a final or ECO stage
       its utilization fails on the filler (89.7%), so it is never run there. The netlist
       step walks the chains itself, so the scan-shift simulation would take the longer
       chain rather than fail (not run on that database).
     - minor
     - Fixed after release 1.3.1: ``make CHECK_STAGE=NAME LEVEL-check`` runs the check on
       any stage and skips utilization there, saying so (it counts the placed stage's
       cells and the routed stages hold filler); CI's ``eco`` step runs it on the G7
       stage (8 passed, 1 skipped). On a copy of the G7 database with
       ``spare_g00_sdff`` put in chain 1 ahead of ``disp_tag[1]``, ``scan_chains``
       failed (6,862 of 6,861 scan flops on chains, 1 spare flop on a chain) and the
       check exited 1.
     - The planted edit; ``make CHECK_STAGE=g7 orf_part-check``
   * - C4
     - At the top, the power controller's anchor takes the centre of its 14 flops, which
       are spread from x = 42.9 to 220.4 um because the clamp-open copies sit beside each
       partition. Group g05 lies 24.1 um from the nearest of them and about 46 um from the
       state and restore count at about (44, 14) um, whose nearest group is g01 (partition
       0's clamps) at 9.5 um. The load-store anchor's 1,055 cells span the whole width in
       the same way.
     - minor
     - Open. Anchored on ``u_pwr.state*`` the top was placed anew and its setup fell from
       +20.6 to +9.7 ps in the flow, against the +20 ps margin, so release 1.3 keeps the
       wide anchor; the state machine's nearest group is g01 at 9.5 um.
     - Reading of the top's placed DEF
   * - E6
     - Found after the review, by the project's flat timing of the G7 partition netlist
       in the top's release 1.3 netlist: the form with taps on the reset tree missed setup
       at SS by 18.1 ps at ``u_part1``'s bank 1 gate (nine endpoints below 0). The top's
       ``rst_n`` for each partition leaves ``u_pwr.part_rst_n`` and passes two hold cells
       and two buffers of the top's mixed-corner hold repair, so it reaches the partition
       about 125 ps later than the partition's port budget of 250 ps, which the partition's
       own sign-off assumes (+39.2 ps there). Behind the port, the taps sat behind two
       inverters and a reset net of 43 loads (85 ps, with a slow edge that cost the OAI21
       104 ps).
     - serious
     - Fixed before release 1.3.1: the branches of E2, chosen with their distance from
       the input net counted twice, since that wire slows every reset path of the
       partition (a buffer 34.7 um from it left a load-store queue reset path at
       +15.0 ps). Flat timing of the G7 netlist is then +19.0 ps, the release 1.3 top's
       own worst path, with every G7 and reset path at +25.9 ps or more. Tried on the way:
       one BUFx4 for all four gates (+4.3 ps), a chain of two (-7.4 ps), a BUFx4 for bank 0
       alone (+8.2 ps) and a repeater in its wire (-32.6 ps). The top's layout is frozen in
       this ECO, so its hold cells on ``rst_n`` stay.
     - ``make flat-timing`` on the G7 netlists (run release-1.3.1)
   * - E7
     - Found after the review, while reading the flat run of release 1.3: ``make
       flat-timing`` and ``make flat-mixed`` judged each mode and corner against zero,
       so the top's +19.0 ps at SS, 1 ps short of the +20 ps margin, printed ``PASS``. A
       flat run with ``TOP_STAGE=eco`` also timed the top with ideal clocks, since the
       stages with a clock tree left out ``eco`` (setup -119.0 ps on a scratch ECO).
     - moderate
     - Fixed after release 1.3: the script judges against the top's sign-off goals
       (+20 ps setup, +8 ps hold) and the miss stands in ``signoff/pending`` at +19.0 ps
       with its figure, below which it fails again; ``eco`` counts as a stage with a
       tree. Three attempts at the margin itself missed it (run flat-attempts).
     - ``make flat-timing`` and ``flat-mixed`` on release 1.3 (*Flat timing and the SLVT
       share*, section Seen to fail)

No stage after placement touched a spare. In the partition's place, repair, clock-tree,
route and final DEFs of one build, all 720 spare and tie cells keep their masters and
places, are fixed, and the 90 tie nets keep their pins with no other pin on them. The top's
DEFs from placement to the final stage show the same for its 512 cells and 64 tie nets. The
G7 stage changed no cell and routed 18 nets again, and the wires of every other net are as
in the final DEF, so the held wires did their job. The router and the antenna check found
nothing.

The tie nets stay correct when an edit takes spares off them. After G7, ``spare_g01_lo``
carries 29 inputs on its ``TIELOx1`` instead of 32 and was routed again, and the spare
check passes with ``--allow-used``, listing the eight spares taken. A fix that needs a
constant can put its pin on the group's tie net, and the check then lists the tie cell as
used (planted, it passed). Moving the tie cell onto a net of its own would leave the
group's other inputs undriven, and the check fails that (planted, ``ties`` failed).

Hold on the new enables is safe. At FF the branch from ``rst_n`` through the NAND2 has at
least +66.0 ps (bank 3, at ``ce_in``) and the enable's own branch at least +61.4 ps,
against the goal of +8 ps. The edit added 17 to 22 ps of hold at every gate enable and chip
enable. Only setup is short (E1). The G7 partition netlist passed the power-cycle
simulation (11 of 11), the control outputs from unknown state (8 of 8) and the scan shift
(36 of 36) with the top's release 1.3 netlist. The spares cannot join a chain, since they
go in after the stitching, and the floorplan check counts 45 spare flops and none on a
chain.

Not run: the sign-off command on either G7 configuration, flat timing and the mixed corners
(the flat-timing script stopped with a timer error on an empty object, with the release 1.3
and with the G7 partition netlist alike, which we did not pursue), the shift and lanes-off
modes of the G7 stage, the top's G7 configuration and GDS, and the bench runs other than
``power`` on the patched RTL.

Since the review, run release-1.3.1 has run both G7 configurations through sign-off (the
partition's SIGNOFF PASS, the top's SIGNOFF OPEN on ``frozen`` alone), flat timing and the
mixed corners on the G7 netlists in every mode, the top's G7 GDS against release 1.3's,
and the netlist simulations; the flat-timing error above was the spare flops' tied clock
pins, fixed before release 1.3. The bench runs other than ``power`` on the patched RTL
run in sign-off's ``bench`` check of the partition's G7 configuration, whose design is
the patched RTL (15 of 15 items).
