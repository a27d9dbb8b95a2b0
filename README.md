# Elko-ORF

Elko-ORF is the operand register file, last-use bypass buffers and FP32 lanes of one
mobile GPU shader core, in ASAP7 at 1.1 GHz. It takes one decoded warp instruction a
cycle, reads its operands from 32 single-port register-bank SRAMs, the bypass buffers,
the uniform registers or the immediate, and runs a fused multiply-add in each of 16
lanes. It is built as four identical hardened partitions (`orf_part`, four lanes each)
under a top level (`elko_orf`) that holds the sequencer, the scoreboard, the uniform
registers, the load-return buffer and the power controller. The partitions sit on the
GPU rail, which can be removed, and the top on the SoC logic rail.

![Routed top level: four partitions over the strip](doc/images/elko_orf_routed.png)

The picture is the routed top level of release 1.5 (run release-1.5, `make
elko_orf-picture PICTURE_STAGE=final`): the four partitions in a row along the north edge,
drawn as their abstracts under the top's M7 to M9 grid, over the strip that holds the
top's logic and its four SRAMs. doc/images/orf_part_routed.png shows one routed partition
of release 1.4, which release 1.5 keeps byte for byte, with its two SRAM columns and the reserved square at its north-east
corner, and doc/images/elko_orf_placed.png the placed top of run top-place-1.

**Both levels pass sign-off.** In release 1.5 the partition and the top end SIGNOFF PASS,
with the four partitions merged into the top's GDS, and both pass under the release bars
(run release-1.5). Release 1.5 lays out the top again from RTL whose load-store output
stage offers a store's address beat as soon as it is at the head, so a store's first beat
and the beats behind it leave one edge after entering the load-store queue, as a load's
do, while a rail loss still splits no store (run store-beats); the partition is release
1.4's, byte for byte. Flat timing across the hierarchy meets its margins
(+21.1 ps setup, +12.2 ps hold). Two targets stay open and stand in `signoff/pending` under
the project's own keys: two cases of the 7-cycle latency bound, each at 8 edges after
three attempts (the remainder of review case L2, and case L6). The top's sign-off mutants
leave one survivor in the main draw, the register port's `rst_n` synchronizer bypassed,
that no test or proof yet tells apart from the design. The partition's utilization
is 62.4% after placement and repair with the spares (61.9% without).
The cell counts lie below the estimates, as the table says. Timing through the SRAMs
and the SRAMs' power rest on typical-only models, so those figures are estimates. Known
weaknesses of the project's own checks are listed with each check, for example a load
moved around a clamp in the simulation netlist alone, which the power-cycle simulation
does not see (*Netlist simulations*, section Limits). For IR every SRAM counts at no less
than its stated power at any activity, by the allowances that the specification's limits
add (2.4 mW on each bank SRAM, 1.4 mW on each uniform SRAM, 3.9 mW on each load-return
SRAM; *Elko-ORF plan*, section SRAM power); the project's configurations add none of their
own.

## Releases

Release 1.5 is tagged v1.5. Its RTL offers a store's address beat on the load-store port
at once again, which release 1.4 had delayed by an edge (run record store-beats), and its
top is laid out again with four changes to the top's routing and final stages, which
the new layout needed to keep its margins on the `op_data` paths into the uniform SRAMs
(*Layout flow*, section Top back end). The partition is release
1.4's, byte for byte. From a clean checkout both levels signed off with `--record` and
under `signoff run --release`, and the project's own checks, `make handoff`, the ECO
stage and the CI command passed (run record release-1.5). **The current hand-off is
release 1.5's final databases**, which `make handoff` writes out with their views
(*Hand-off views*).

Release 1.4 is tagged v1.4 (commit 6f936c1). It lays out both levels again from the RTL
that mends five faults of release 1.3.1 at the ports and carries change G7 (run record
port-faults), with 44 spare groups at the top for its larger cell count. Its stores
reached the load-store port one edge later than the interface states, which release 1.5
mends. From a clean checkout both levels signed off with `--record` and under `signoff
run --release` (run record release-1.4).

Release 1.3 is commit 92ead6e (tag v1.3). It adds spare cells to both levels (630 in the
partition, 448 at the top; *Elko-ORF plan*, section Spare cells), times `scan_en` in
shift mode and takes the specification's SRAM allowances for IR. From a clean checkout
both levels signed off with `--record` and under `signoff run --release`, and the own
checks, `make handoff` and the ECO stage passed (run record release-1.3). Flat timing at
SS is +19.0 ps, 1 ps short of the +20 ps margin, on the top's own paths into the uniform
SRAMs; three attempts on scratch layouts did not close it without losing hold, so it
stands in `signoff/pending` (run record flat-attempts).

Release 1.3.1 (change G7 as a metal-only ECO of release 1.3's partition, in `eco/g7`) is
tagged v1.3.1. From a clean checkout the partition's ECO configuration signed off with
`--record` and under `signoff run --release`, and the own checks passed on the ECO'd
netlists (run record release-1.3.1). The top's ECO configuration ended SIGNOFF OPEN, and
failed under `--release`, on `frozen` alone: its layout was release 1.3's own top,
unchanged by design, and sign-off would not compare a frozen start with the same layout.
A comparison of the top's GDS against release 1.3's, every cell but the partition's
unchanged, stood in (*Layout flow*, section Metal-only ECOs). Its scripts and
configurations run at that tag.

Release 1.2.1 is commit 6d1e200. Its top's final stage times the two rails at opposite
corners and repairs hold there, gives clamp gates that timing repair renamed their RTL
names back, and the power-cycle check reads every clamp gate and each partition's reset
count. From a clean checkout both levels were built and signed off with `--record`,
`signoff run --release` passed at both levels, and the project's own checks, `make
handoff`, the ECO stage and the CI command passed, all at 6d1e200 (run record
release-1.2.1). The partition is that of release 1.2 byte for byte. Every margin floor
of the release 1.2 job is met, and only the two latency misses stay open.

Release 1.2 is commit 29a0d29, with clock gates on every SRAM and on the register
groups that share a load enable, balanced scan chains and the top's abstract open over
the sensor square. From a clean checkout both levels were built and signed off with
`--record` at 7069d21, and the checkout was then brought to 29a0d29, which adds only the
pending list's rows and no stage input. `signoff run --release` passed at both levels
(the partition's at 7069d21), and the project's own checks, `make handoff`, the ECO
stage and the CI command ran at 29a0d29 (run record release-1.2 gives the commands,
verdicts and a comparison with release 1.1). The mixed-corner hold stands open at this
release.

Release 1.1 is commit 0d53a49, with the load-store credits and the new write-back
candidate. From a clean checkout, every step of `make signoff` with the release bars,
`make handoff`, the ECO stage at both levels and the CI command passed, and both levels
ended SIGNOFF PASS under `signoff run --release` with the recorded figures (run record
release-1.1 gives the commands, verdicts and figures). The two open misses of the
latency bound and the partition's utilization stand open at this release.

Release 1.0 is commit 71260d6, before the changes for L1 and L2 (run record
release-1.0).

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV; 27 ps setup and 8 ps hold uncertainty | 909 ps; margins of at least +20 ps setup and +8 ps hold at every level, mode and corner | signed-off timing in every mode: partition setup +57.6 ps at SS, hold +13.3 ps at FF; top setup +24.9 ps, hold +9.5 ps (paths through the SRAMs are estimates from typical views); sign-off goals `setup_slack_ns` and `hold_slack_ns` pass at both levels; clock gates timed by sign-off in every mode and corner; flat across the hierarchy at one corner, judged against the same margins (setup +21.1 ps at SS, hold +12.2 ps; `make flat-timing`, 12 of 12) and with the rails at opposite corners (setup +21.1 ps and hold +13.7 ps with the top at SS and the partitions at FF, hold +12.2 ps the other way; `make flat-mixed`, 8 of 8) | release-1.5 |
| register port and power handshake | 200 MHz, asynchronous to the main clock | `cfg_clk` at 5 ns timed in every mode and corner; in sign-off's crossings check the register port's request and `pwr_rail_good` pass through synchronizers, the port's command and read data are qualified, each reset reaches only its own domain through its reset synchronizers (`rst_n` reaches the register port's `cfg_clk` side only through a synchronizer of its own), and no crossing is unlisted (14 of 14) | release-1.5 |
| scan shift | 100 MHz | 17 chains on `clk` of 1,959 or 1,960 flip-flops and 81 on `cfg_clk`, so a scan load takes 19.6 us; every clock gate opens with `scan_en`; shift mode timed at 10 ns at three corners; all 18 chains shift on the routed netlists (`make scan-shift`, 36 of 36) | release-1.5 |
| modes | functional, scan shift (clamps open), lanes off | all three timed by sign-off at SS, TT and FF, and flat in `make flat-timing`, every mode within its margins | release-1.5 |
| port delays | inputs 410 ps (operations) and 365 ps (load return), outputs 455 ps, register port 2.5 ns each way | in the constraints of each mode, held by sign-off's constraint checks at every corner; the worst top paths run from the `op_data` pins into the uniform SRAMs (+24.9 ps setup, and the worst hold, +9.5 ps) | release-1.5 |
| sustained throughput | at least 0.9 operations per cycle | 0.954 (bench run `workload`, the stream of *Sustained workload*; sign-off goal `bench_ipc` passes); store bursts that read banks run slower than before the load-store credits (0.667 against 0.800 in the performance model) | release-1.5 |
| power at the sustained workload, without the SRAMs' allowances for IR | at most 32 mW a partition and 150 mW for the block | 20.132 mW a partition (45.8 mW in release 1.1) and 97.901 mW for the block (97.991 mW in release 1.4, 205.8 mW in release 1.1), from clock gates on all 36 SRAMs and on 92.6% of a partition's flip-flops and the top's queues (run power-2, release 1.2); sign-off goals `workload_power_mw` pass at both levels | release-1.5, power-2 |
| operation to FMA inputs | within 7 cycles of its port register | 4 or 5 edges, at most 7 with its own conflicts; cases S5 and L1 fixed, L2's stream fixed (bench run `latency`, the bound check in every run of `tests/bench/run`, the pipeline model's invariant). **Open misses** (signoff/pending): 8 edges for an operation that starts P3 in the slot of a forcing dispatch while every written buffer entry lies in its banks (review L2, after three attempts), and 8 edges for an operation without bank reads behind an older one's bank data at in-order dispatch (review L6, after three attempts); run `latency` reaches both and counts them under their keys | 799a777 |
| dependent issue after its producer's result | the cycle after the result is written | a dependent reaches tag match in the cycle after the write; 6 edges between dependent issues in a buffer chain (bench run `directed`) | 799a777 |
| cells per partition, `LANES` = 4 | about 70,000 | 34,356 after synthesis (41,556 in release 1.1, before the hold multiplexers gave way to clock gates), 43,146 at the final database (below the estimate, reported as is; `LANES` is at its maximum) | release-1.5 |
| cells in the top | about 30,000 | 22,407 after synthesis, 40,103 at the final database; the whole block 159,809 after synthesis and 212,687 at the final database against about 310,000 (below the estimate, reported as is) | release-1.5 |
| outline | about 1.4:1, long side east-west | 390 x 274 um, 1.42:1; goals `die_area_um2` pass (19,440 um2 against 20,000 for the partition, 106,860 against 110,000 for the top) | part-signoff-10, top-signoff-7 |
| partition utilization | 63%, at most 63.5% after placement and repair | 62.4% after placement and repair with the 630 spare cells, 61.9% without them (65.6% in release 1.1); the floorplan check holds it to 60 to 63.5% | release-1.5 |
| channels between partitions | at most 12 um | 10 um (floorplan check, every CI run) | top-signoff-6 |
| keep-out and pin edges | 30 x 30 um at the north-east corner, no cells and no metal below M8; operations, register port and power handshake on the west edge, load-store traffic on the south | held by the floorplan check (`make check-floorplan`: keep-out cells, metal and blockage, signal and supply pins) in every CI run; the handed-off abstract leaves the square open below M8, which `make handoff` checks (*Elko-ORF integration notes*) | release-1.2 |
| routing layers | partitions M6, top M7 | partition routed on M2 to M6, top on M2 to M7; no router violation, and sign-off's routing and DRC checks pass | part-signoff-10, top-signoff-7 |
| SLVT share | at most 25% of cells | 15.9% partition, 5.7% top, 14.0% whole design (`make check-vt`) | release-1.5 |
| static IR drop per rail at 1.25 x peak | 3% (2.25% top, 0.75% partition) | at peak power (the workload's logic, every SRAM at no less than its stated power through the allowances of *Elko-ORF plan*, section SRAM power), against 0.6% and 1.8%: worst rail 0.39% in the partition and 1.14% at the top from the bumps; estimates, since SRAM power rests on a typical model | release-1.5 |
| power cycle on the final netlist, partition outputs unknown | no top output unknown | every check passes on the routed netlists of both levels at seeds 1 and 2 (`make netlist-sims`): every one of the 676 clamp gates at 0 while closed, each partition's reset held exactly 16 edges, and no SRAM clock edge under a partition's reset with the partitions' flops at random values after the rail's drop (*Netlist simulations*) | release-1.5 |
| sign-off at both levels | SIGNOFF PASS | release 1.5: partition SIGNOFF PASS, 29 checks, and 30 under the release bars; top SIGNOFF PASS, 30 checks, and 31 under the release bars. Mutants caught at the partition 96.7% and 100% of the control draw, at the top 96.7% and 95%; the top's control survivor is proved unable to reach a port (`make formal`), and its main survivor, survivor 21 (the register port's `rst_n` synchronizer bypassed), is neither proved nor told apart by a test, a listed weakness (*Elko-ORF verification*, section Sign-off checks); coverage 100% of lines and branches at both levels; planted faults 2 of 2 and 12 of 12 | release-1.5 |

## RTL freeze

The RTL is frozen at commit e7fc017. From there on, CI also holds both levels to
sign-off's coverage bars, and an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit. Five changes were made up to release 1.3.1. The
design's assertions skip time zero, because sign-off's gate-level simulation from a
random start clocked the start state there and failed the load-store queue's
assertion in all 12 runs of the top's synthesis netlist (seed 1); the synthesized logic
was unchanged. And for review case S5 (commit 2f8190d), a dispatch that finds the
buffer full waits while the P3 operation still reads from the bank of the entry that
it would force out, so that an older operation's forced write-back no longer costs a
younger one an edge of the 7-cycle bound. For review cases L1 and L2 (commits 50b9ea3
and d9cf4dd), loads and stores take load-store queue credits at issue, so that none
waits for room at dispatch, the queues grow from four to six beats, and the forced
write-back takes the oldest written entry outside the banks that the P3 operation still
reads. For release 1.2 each SRAM wrapper holds a clock gate enabled by the SRAM's chip
enable, with `scan_en` on its test pin (commit e8d7329), because run power-1 found the
SRAMs drawing 112 mW of the block's 208 mW while accessed in at most a fifth of the
cycles. And each partition's scan inputs pass an AND gate with `scan_en` in the top, so
that the top's scan chains can lead into the partition chains without changing what an
equivalence check sees at the partitions' pins. Up to release 1.3.1 the behaviour at the
ports was unchanged and the testbench was the one of release 1.1. For release 1.4 the RTL
mends five faults at the ports, each found by a test that failed on release 1.3.1 and now
stands in the testbench (run record port-faults), and carries change G7, the reset on
the partition's SRAM enables (*Elko-ORF microarchitecture*, section Clock gating). For
release 1.5 the load-store output stage offers a store's address beat as soon as it is at
its head unless the power controller's next state is OFF, which gives stores back the
first-beat edge that release 1.4 had cost them, found by a test that fails on release 1.4
(run record store-beats).

## Using it

The tools that the project needs are the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in the team's tool notes
([tools/README.rst](tools/README.rst)), OpenROAD (for pictures), Verilator, SymbiYosys
with Yosys and Yices, make, Python 3 and Tcl, and for `make model` the model checker
Rumur (Debian package rumur). The test command, which CI runs, is

    make ci

It runs the unit tests, the property proofs (`make formal`), the top-level testbench in
both simulators with the latency bound check, sign-off's function checks (lock, design,
bench, coverage, mutants) at both levels, the layout flow at full size (both levels
through detailed routing to the final database, the top against the routed partition's
views), the slack and router violations of each level's last stage, sign-off's early
checks on each placed level (constraints, unconstrained endpoints, exceptions that match
nothing, and taps), the floorplan and scan checks, the spare check, the equivalence of
each level's last netlist with the RTL, the netlist simulations (scan shift, control
outputs from X, and the power cycle at two seeds with the check that no SRAM is clocked
under a partition's reset), and the ECO stage of both routed levels (`make eco`, which
finds nothing to repair on a layout that met its margins).
Outside CI, `make signoff` rebuilds every level and runs the whole
sign-off of each, with the planted faults of the project's own checks, and then the
testbench with the latency bound check, the netlist simulations, and the flat-timing and
threshold-voltage checks (`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv
after a change that moves the recorded figures). `make handoff` writes the hand-off views
of the final stage (*Hand-off views*), `make LEVEL-eco` runs the ECO stage on a routed
level (*Layout flow*, section ECO stage), and `make model` runs the Murphi models. The
flow writes everything under `build/`. The scripts, patches and sign-off configurations
of change G7, which release 1.3.1 made in metal and the RTL now carries, stay in
`eco/g7` and run at tag v1.3.1 (commit a3f4458), outside the build and CI.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (interface, microarchitecture, plan), the workload, the models, the flow, verification, the review table and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench, its reference model and the simulation models of the SRAMs and kit cells |
| `tests/` | unit tests of the FMA lane, the partition and the top; property proofs; test inputs |
| `model/` | the Murphi model and the performance model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, per-level settings and stage scripts, driven by make |
| `tools/` | everything that names the team's tools: make include, synthesis script, equivalence rules |
| `signoff/` | the sign-off configuration of each level, the specification's limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, flow slack, flat timing, threshold-voltage share) and the generator of the sign-off's bump sources |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | metal-only ECOs of earlier releases, each with the release at which it runs |
