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

**Both levels sign off.** The partition ended SIGNOFF PASS in run part-signoff-8 and
the top, with the four partitions merged into its GDS, in run top-signoff-5, on the
layouts of commit d9cf4dd with the top's routed repair of 583c8fb, and the project's own
checks pass on those layouts. Since release 1.0 the load-store queues take credits at
issue (review case L1 fixed) and the bypass buffer writes back outside the banks that
the starting operation reads (review case L2, closed but for a remainder). Two cases of
the 7-cycle latency bound remain open misses and stand in `signoff/pending` under the
project's own keys: the remainder of L2, after three attempts, and L6, which a review of
the change found and which the best of three attempts closes only on a scratch branch
(doc/design_review.rst). The cell counts lie below the estimates, as the table says.

## Release 1.0

Release 1.0 is commit 71260d6 (tag v1.0), before the changes for L1 and L2. From a clean
checkout, every step of `make signoff` with the release bars, `make handoff`, the ECO
stage at both levels and the CI command passed, and both levels ended SIGNOFF PASS under
`signoff run --release` (runs/release-1.0.rst gives the commands, verdicts and figures).
The current layouts have not been through a release run.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | 909 ps | signed-off timing: partition setup +65.4 ps at SS, hold +14.1 ps at FF; top setup +27.9 ps, hold +11.9 ps; flat across the hierarchy at one corner (setup +23.8 ps, hold +12.1 ps) and with the rails at opposite corners (hold +12.1 and +13.4 ps), every path judged (`make flat-timing`, `make flat-mixed`) | part-signoff-8, top-signoff-5 |
| sustained throughput | at least 0.9 operations per cycle | 0.954 (bench run `workload`, the stream of doc/workload.rst; sign-off goal `bench_ipc` passes); store bursts that read banks run slower than before the load-store credits (0.667 against 0.800 in the performance model) | top-signoff-5 |
| operation to FMA inputs | within 7 cycles of its port register | 4 or 5 edges, at most 7 with its own conflicts; cases S5 and L1 fixed, L2's stream fixed (bench run `latency`, the bound check in every run of `tests/bench/run`, the pipeline model's invariant). **Open misses** (signoff/pending): 8 edges for an operation that starts P3 in the slot of a forcing dispatch while every written buffer entry lies in its banks (review L2, after three attempts), and 8 edges for an operation without bank reads behind an older one's bank data at in-order dispatch (review L6, the best attempt not landed) | d9cf4dd |
| dependent issue after its producer's result | the cycle after the result is written | a dependent reaches tag match in the cycle after the write; 6 edges between dependent issues in a buffer chain (bench run `directed`) | e41703d |
| cells per partition, `LANES` = 4 | about 70,000 | 41,556 after synthesis, 48,344 at the final database (below the estimate, reported as is; `LANES` is at its maximum) | part-signoff-8 |
| cells in the top | about 30,000 | 17,463 after synthesis, 26,579 at the final database (below the estimate, reported as is); the whole block 183,687 after synthesis and 219,955 at the final database against about 310,000 | top-signoff-5 |
| outline | about 1.4:1, long side east-west | 390 x 274 um, 1.42:1; goals `die_area_um2` pass (19,440 um2 against 20,000 for the partition, 106,860 against 110,000 for the top) | top-place-1, part-signoff-8, top-signoff-5 |
| partition utilization | 63% | 65.6% after placement and repair (the floorplan check allows 3 points), 67.1% at the final database | part-signoff-8 |
| channels between partitions | at most 12 um | 10 um | top-place-1 |
| routing layers | partitions M6, top M7 | partition routed on M2 to M6, top on M2 to M7; no router violation, and sign-off's routing and DRC checks pass | part-signoff-8, top-signoff-5 |
| SLVT share | at most 25% of cells | 14.3% partition, 11.3% top, 14.0% whole design (`make check-vt` on the layouts of part-signoff-8 and top-signoff-5) | 583c8fb |
| static IR drop per rail at 1.25 x peak | 3% (2.25% top, 0.75% partition) | at workload power, against 0.6% and 1.8%: partition 0.37% (VDD) and 0.47% (VSS); top from the bumps 0.90% (VDD), 1.08% (VDD_GPU), 1.28% (VSS) | part-signoff-8, top-signoff-5 |
| power cycle on the final netlist, partition outputs unknown | no top output unknown | 10 of 10 checks pass on the routed netlists of both levels (`make power-cycle`) | 583c8fb |
| sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS, 29 checks (part-signoff-8); top: SIGNOFF PASS, 30 checks (top-signoff-5); mutants caught at the partition 29 of 30 and 19 of 20 in that run and 30 of 30 and 20 of 20 with the bench of c00425f, at the top 30 of 30 and 18 of 20 (the two control survivors are proved unable to reach a port, `make formal`, doc/verification.rst); coverage 100% of lines and branches at both levels; planted faults 2 of 2 and 9 of 9 | part-signoff-8, top-signoff-5 |

## RTL freeze

The RTL is frozen at commit e7fc017. From there on, CI also holds both levels to
sign-off's coverage bars, and an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit. Three changes have been made since. The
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
reads.

## Using it

The tools that the project needs are the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (for pictures), Verilator, SymbiYosys with Yosys and Yices, make, Python 3 and Tcl. The test command, which CI
runs, is

    make ci

It runs the unit tests, the property proofs (`make formal`, SymbiYosys), the top-level
testbench, sign-off's function checks (lock,
design, bench, coverage, mutants) at both levels, the layout flow at full size (both
levels through detailed routing to the final database, the top against the routed
partition's views), the slack and router violations of each level's last stage,
sign-off's early checks on each placed level,
the floorplan and scan checks, the equivalence of each level's last netlist with the
RTL, and the netlist simulations (scan shift, control outputs from X, power cycle).
Outside CI, `make signoff` rebuilds every level and runs the whole sign-off of each,
with the planted faults of the project's own checks, and then the netlist simulations,
the flat-timing and threshold-voltage checks (`make signoff SIGNOFF_FLAGS=--record`
renews runs/signoff.csv after a change that moves the recorded figures). `make handoff`
writes the hand-off views of the final stage (doc/handoff.rst), `make LEVEL-eco` runs
the ECO stage on a routed level (doc/flow.rst), and `make model` runs the Murphi models.
The flow writes everything under `build/`.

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
