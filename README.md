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

The picture is the routed top level of run top-signoff-5 (`make elko_orf-picture
PICTURE_STAGE=final`): the four partitions in a row along the north edge, drawn as
their abstracts under the top's M7 to M9 grid, over the strip that holds the top's logic
and its four SRAMs. doc/images/orf_part_routed.png shows one routed partition of run
part-signoff-8 with its two SRAM columns and the reserved square at its north-east
corner, and doc/images/elko_orf_placed.png the placed top of run top-place-1.

**Both levels pass sign-off, but the design is not signed off.** The partition and the
top end SIGNOFF PASS, with the four partitions merged into the top's GDS, and the
project's own checks pass, in runs part-signoff-9 and top-signoff-6 from a clean build
at commit db80890, as in release 1.1 and runs part-signoff-8 and top-signoff-5 before.
Three targets stay open and stand in `signoff/pending` under the project's own keys:
two cases of the 7-cycle latency bound, each at 8 edges after three attempts (the
remainder of review case L2, and case L6, which the review of the load-store credits
found), and the partition's utilization of 65.6% against 63%. Since release 1.0 the
load-store queues take credits at issue (review case L1 fixed) and the bypass buffer
writes back outside the banks that the starting operation reads (review case L2, closed
but for the remainder) (*Elko-ORF design review*). The cell counts lie below the
estimates, as the table says. Timing through the SRAMs and the SRAMs' power rest on
typical-only models, so those figures are estimates. Known weaknesses of the project's
own checks are listed with each check, for example a clamp gate tied open at a single
bit, which the power-cycle simulation does not see (*Netlist simulations*, section
Limits).

## Releases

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
| main clock at SS, 0.63 V, 100 C, 5% OCV; 27 ps setup and 8 ps hold uncertainty | 909 ps | signed-off timing in every mode: partition setup +65.4 ps at SS, hold +14.1 ps at FF; top setup +27.9 ps, hold +11.9 ps (paths through the SRAMs are estimates from typical views); flat across the hierarchy at one corner (setup +23.8 ps, hold +12.1 ps) and with the rails at opposite corners (setup +23.9 ps, hold +12.1 and +13.4 ps), every path judged (`make flat-timing`, `make flat-mixed`); sign-off's constraint checks hold the period and both uncertainties at every corner | part-signoff-9, top-signoff-6 |
| register port and power handshake | 200 MHz, asynchronous to the main clock | `cfg_clk` at 5 ns timed in every mode and corner; in sign-off's crossings check the register port's request and `pwr_rail_good` pass through synchronizers, the port's command and read data are qualified, and no crossing is unlisted | top-signoff-6 |
| scan shift | 100 MHz | 18 chains of at most 1,868 flip-flops (4,307 in release 1.1), so a scan load takes 18.7 us; shift mode timed at 10 ns at three corners (top setup +249.6 ps, hold +11.7 ps); all 18 chains shift on the routed netlists (`make scan-shift`, 36 of 36) | top-scan-1 |
| modes | functional, scan shift (clamps open), lanes off | all three timed by sign-off at SS, TT and FF, and flat in `make flat-timing` (12 of 12) | top-signoff-6 |
| port delays | inputs 410 ps (operations) and 365 ps (load return), outputs 455 ps, register port 2.5 ns each way | in the constraints of each mode, held by sign-off's constraint checks at every corner; top output setup +166.1 ps at SS | top-signoff-6 |
| sustained throughput | at least 0.9 operations per cycle | 0.954 (bench run `workload`, the stream of *Sustained workload*; sign-off goal `bench_ipc` passes); store bursts that read banks run slower than before the load-store credits (0.667 against 0.800 in the performance model) | top-signoff-6 |
| operation to FMA inputs | within 7 cycles of its port register | 4 or 5 edges, at most 7 with its own conflicts; cases S5 and L1 fixed, L2's stream fixed (bench run `latency`, the bound check in every run of `tests/bench/run`, the pipeline model's invariant). **Open misses** (signoff/pending): 8 edges for an operation that starts P3 in the slot of a forcing dispatch while every written buffer entry lies in its banks (review L2, after three attempts), and 8 edges for an operation without bank reads behind an older one's bank data at in-order dispatch (review L6, after three attempts); run `latency` reaches both and counts them under their keys | 799a777 |
| dependent issue after its producer's result | the cycle after the result is written | a dependent reaches tag match in the cycle after the write; 6 edges between dependent issues in a buffer chain (bench run `directed`) | 799a777 |
| cells per partition, `LANES` = 4 | about 70,000 | 41,556 after synthesis, 48,344 at the final database (below the estimate, reported as is; `LANES` is at its maximum) | part-signoff-9 |
| cells in the top | about 30,000 | 17,463 after synthesis, 26,579 at the final database (below the estimate, reported as is); the whole block 183,687 after synthesis and 219,955 at the final database against about 310,000 | top-signoff-6 |
| outline | about 1.4:1, long side east-west | 390 x 274 um, 1.42:1; goals `die_area_um2` pass (19,440 um2 against 20,000 for the partition, 106,860 against 110,000 for the top) | part-signoff-9, top-signoff-6 |
| partition utilization | 63% | **open** (signoff/pending): 65.6% after placement and repair, 67.1% at the final database; the floorplan check allows 3 points and passes it | part-signoff-9 |
| channels between partitions | at most 12 um | 10 um (floorplan check, every CI run) | top-signoff-6 |
| keep-out and pin edges | 30 x 30 um at the north-east corner, no cells and no metal below M8; operations, register port and power handshake on the west edge, load-store traffic on the south | held by the floorplan check (`make check-floorplan`: keep-out cells, metal and blockage, signal and supply pins) in every CI run | db80890 |
| routing layers | partitions M6, top M7 | partition routed on M2 to M6, top on M2 to M7; no router violation, and sign-off's routing and DRC checks pass | part-signoff-9, top-signoff-6 |
| SLVT share | at most 25% of cells | 14.3% partition, 11.3% top, 14.0% whole design (`make check-vt`) | part-signoff-9, top-signoff-6 |
| static IR drop per rail at 1.25 x peak | 3% (2.25% top, 0.75% partition) | at peak power (the workload's logic, every SRAM at no less than its stated power), against 0.6% and 1.8%: partition 0.37% (VDD) and 0.47% (VSS); top from the bumps 0.90% (VDD), 1.10% (VDD_GPU), 1.31% (VSS); estimates, since SRAM power rests on a typical model | part-signoff-9, top-signoff-6 |
| power cycle on the final netlist, partition outputs unknown | no top output unknown | 10 of 10 checks pass on the routed netlists of both levels (`make power-cycle`) | top-signoff-6 |
| sign-off at both levels | SIGNOFF PASS | partition SIGNOFF PASS, 29 checks, and 30 under the release bars; top SIGNOFF PASS, 30 checks, and 31 under the release bars; mutants caught at the partition 30 of 30 and 20 of 20, at the top 30 of 30 and 18 of 20 (the two control survivors are proved unable to reach a port, `make formal`, *Elko-ORF verification*); coverage 100% of lines and branches at both levels; planted faults 2 of 2 and 9 of 9 | part-signoff-9, top-signoff-6, release-1.1 |

## RTL freeze

The RTL is frozen at commit e7fc017. From there on, CI also holds both levels to
sign-off's coverage bars, and an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit. Five changes have been made since. The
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
equivalence check sees at the partitions' pins. The behaviour at the ports is unchanged,
and the testbench is the one of release 1.1.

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
nothing, and taps), the floorplan and scan checks, the equivalence of each level's last
netlist with the RTL, and the netlist simulations (scan shift, control outputs from X,
power cycle). Outside CI, `make signoff` rebuilds every level and runs the whole
sign-off of each, with the planted faults of the project's own checks, and then the
testbench with the latency bound check, the netlist simulations, and the flat-timing and
threshold-voltage checks (`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv
after a change that moves the recorded figures). `make handoff` writes the hand-off views
of the final stage (*Hand-off views*), `make LEVEL-eco` runs the ECO stage on a routed
level (*Layout flow*, section ECO stage), and `make model` runs the Murphi models. The
flow writes everything under `build/`.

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
