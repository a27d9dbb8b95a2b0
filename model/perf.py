#!/usr/bin/env python3
"""Cycle-level performance model of Elko-ORF issue, banks, bypass buffer and load returns."""

import argparse
import random
import sys
from collections import deque

BANKS = 4
ENTRIES = 8
FMA_DEPTH = 4
SKID_DEPTH = 2
QUEUE_DEPTH = 6
LSQ_DEPTH = 6
RETURN_QUEUE_DEPTH = 4
RETURN_BUFFER_DEPTH = 64
RELEASE_DELAY = 2

FMA = "fma"
MOV = "mov"
LOAD = "load"
STORE = "store"

BANK = "bank"
UNIFORM = "uniform"


def bank_of(warp, reg):
    return (reg + warp) % BANKS


class Op:
    __slots__ = ("kind", "warp", "dest", "sources", "done")

    def __init__(self, kind, warp, dest, sources):
        self.kind = kind
        self.warp = warp
        self.dest = dest
        self.sources = sources
        self.done = [s[0] != BANK for s in sources]


# workloads

def sustained(seed):
    """8 warps in turn: 80% FMA, 10% LOAD, 5% STORE, 5% MOV, decided per warp slot."""
    rng = random.Random(seed)
    warps = 8
    chain = [0] * warps
    step = [0] * warps
    loads = [deque() for _ in range(warps)]
    next_load = [0] * warps
    while True:
        for warp in range(warps):
            k = step[warp]
            step[warp] += 1
            pick = rng.random()
            constant = 16 + 4 * (k % 4)
            if pick < 0.80:
                kind = FMA
            elif pick < 0.90:
                kind = LOAD
            elif pick < 0.95:
                kind = STORE
            else:
                kind = MOV
            consumer = None
            if kind == FMA and loads[warp] and loads[warp][0][1] <= k:
                consumer = loads[warp].popleft()[0]
            current = chain[warp]
            if kind == FMA:
                c_reg = consumer if consumer is not None else constant
                sources = [(BANK, current, True), (UNIFORM, k % 32, False),
                           (BANK, c_reg, consumer is not None)]
                chain[warp] ^= 1
                yield Op(FMA, warp, chain[warp], sources)
            elif kind == MOV:
                chain[warp] ^= 1
                yield Op(MOV, warp, chain[warp], [(BANK, current, True)])
            elif kind == LOAD:
                dest = 40 + next_load[warp] % 8
                next_load[warp] += 1
                loads[warp].append((dest, k + 16))
                yield Op(LOAD, warp, dest, [(BANK, 32 + 4 * (k % 2), False)])
            else:
                yield Op(STORE, warp, None, [(BANK, 32 + 4 * (k % 2), False), (BANK, 33, False)])


def uncorrelated(seed):
    """8 warps in turn, FMAs with three random bank sources, results never read."""
    rng = random.Random(seed)
    while True:
        for warp in range(8):
            sources = [(BANK, rng.randrange(32), False) for _ in range(3)]
            yield Op(FMA, warp, 32 + rng.randrange(32), sources)


def load_loop(seed):
    """16 warps in turn, each alternating a LOAD and an FMA that uses it."""
    step = [0] * 16
    while True:
        for warp in range(16):
            k = step[warp]
            step[warp] += 1
            loaded = 40 + (k // 2) % 4
            if k % 2 == 0:
                yield Op(LOAD, warp, loaded, [(BANK, 32, False)])
            else:
                sources = [(BANK, k // 2 % 2, True), (UNIFORM, 0, False),
                           (BANK, loaded, True)]
                yield Op(FMA, warp, (k // 2 + 1) % 2, sources)


def three_bank(seed):
    """8 warps in turn, FMAs reading three bank registers in three banks, results written back."""
    step = [0] * 8
    while True:
        for warp in range(8):
            k = step[warp]
            step[warp] += 1
            base = 4 * (k % 4)
            sources = [(BANK, 16 + base + b, False) for b in range(3)]
            dest = 32 + base + 3
            yield Op(FMA, warp, dest, sources)


def store_burst(seed):
    """8 warps in turn, four STOREs and then four FMAs that keep their chains in the buffer."""
    chain = [0] * 8
    n = 0
    while True:
        warp = n % 8
        k = n // 8
        if (n // 4) % 2 == 0:
            yield Op(STORE, warp, None, [(BANK, 32 + 4 * (k % 2), False), (BANK, 33, False)])
        else:
            current = chain[warp]
            chain[warp] ^= 1
            sources = [(BANK, current, True), (UNIFORM, k % 32, False), (BANK, 16, False)]
            yield Op(FMA, warp, chain[warp], sources)
        n += 1


WORKLOADS = {
    "sustained": (sustained, 20),
    "uncorrelated": (uncorrelated, 20),
    "load-loop": (load_loop, 20),
    "three-bank": (three_bank, 20),
    "store-burst": (store_burst, 20),
}


class Model:
    def __init__(self, program, lsu_latency, lsq_depth=LSQ_DEPTH, old_threshold=False,
                 old_forced=False, old_return=False, forced_first=False, old_candidate=False,
                 early_oldest=False, no_credits=False):
        self.program = program
        self.lsu_latency = lsu_latency
        self.lsq_depth = lsq_depth
        self.old_threshold = old_threshold
        self.old_forced = old_forced
        self.old_return = old_return
        self.forced_first = forced_first
        self.old_candidate = old_candidate
        self.early_oldest = early_oldest
        self.no_credits = no_credits

        # top
        self.skid = deque()
        self.uniform_hold = 0
        self.issue = None
        self.credits = QUEUE_DEPTH
        self.credit_pulse = False
        self.lsq_credits = lsq_depth
        self.beat_taken = False
        self.pending = set()
        self.releases = {}
        self.port_beat = None
        self.lsu = deque()
        self.return_in = None
        self.return_buffer = deque()
        self.return_credits = RETURN_QUEUE_DEPTH
        self.return_done = None

        # partition
        self.queue = deque()
        self.p4 = None
        self.p5 = None
        self.fma = [None] * FMA_DEPTH
        self.state = ["free"] * ENTRIES
        self.tag = [None] * ENTRIES
        self.age = [0] * ENTRIES
        self.serial = 0
        self.lsq = deque()
        self.return_queue = deque()

        # counters
        self.cycle = 0
        self.issued = 0
        self.reads = [0] * BANKS
        self.writes = [0] * BANKS
        self.hits = 0
        self.forced = 0
        self.early = 0
        self.lsq_waits = 0

    def holds(self, e, tag):
        return self.state[e] != "free" and self.tag[e] == tag

    def oldest_written(self, avoid=()):
        best = None
        for e in range(ENTRIES):
            if self.state[e] != "written" or bank_of(*self.tag[e]) in avoid:
                continue
            if best is None or self.age[e] < self.age[best]:
                best = e
        return best

    def beats(self, op):
        return {LOAD: 1, STORE: 2}.get(op.kind, 0)

    def step(self):
        busy = [False] * BANKS
        freed = set()
        free = self.state.count("free")
        pending = set(self.pending)
        skid_room = len(self.skid) < SKID_DEPTH

        # Banks still needed by the P3 operation, and by one that reads without this
        # cycle's dispatch
        avoid = set()
        if self.queue:
            head = self.queue[0]
            for s, (kind, reg, last) in enumerate(head.sources):
                if kind == BANK and not head.done[s]:
                    avoid.add(bank_of(head.warp, reg))
        needed = avoid if self.p4 is None or self.p5 is None else set()

        # Write-back candidate, outside the P3 operation's banks where one is written
        candidate = None
        if not self.old_candidate:
            candidate = self.oldest_written(avoid)
        if candidate is None:
            candidate = self.oldest_written()

        # P5 dispatch decision
        reserve = None
        forced = None
        dispatch = False
        op = self.p5
        if op is not None:
            if op.kind in (FMA, MOV):
                tag = (op.warp, op.dest)
                for e in range(ENTRIES):
                    if self.state[e] == "free" or self.holds(e, tag):
                        reserve = e
                        break
                blocked = (candidate is not None and not self.forced_first
                           and bank_of(*self.tag[candidate]) in needed)
                if reserve is None and candidate is not None and not blocked:
                    forced = candidate
                    # the old rule frees the entry at this edge and dispatches a cycle later
                    if not self.old_forced:
                        reserve = candidate
                if forced is not None:
                    busy[bank_of(*self.tag[forced])] = True
                dispatch = reserve is not None
            else:
                dispatch = self.lsq_depth - len(self.lsq) >= self.beats(op)
                self.lsq_waits += not dispatch

        # P3 tag match and bank reads, frozen while P5 holds
        p4_go = self.p4 is not None and (self.p5 is None or dispatch)
        room = self.p4 is None or p4_go
        leave = False
        if self.queue and room:
            op = self.queue[0]
            for s, (kind, reg, last) in enumerate(op.sources):
                if op.done[s]:
                    continue
                tag = (op.warp, reg)
                hit = None
                for e in range(ENTRIES):
                    if self.state[e] == "written" and self.tag[e] == tag:
                        hit = e
                if hit is not None:
                    self.hits += 1
                    op.done[s] = True
                    if last:
                        freed.add(hit)
                    continue
                b = bank_of(op.warp, reg)
                if not busy[b]:
                    busy[b] = True
                    self.reads[b] += 1
                    op.done[s] = True
            leave = all(op.done)

        # load-return write
        written = None
        if self.return_queue:
            b = bank_of(*self.return_queue[0])
            if not busy[b]:
                busy[b] = True
                written = self.return_queue[0]

        # early write-back
        early = None
        limit = 3 if self.old_threshold else 1
        early_allowed = not self.old_forced or self.old_threshold
        early_candidate = self.oldest_written() if self.early_oldest else candidate
        if forced is None and early_candidate is not None and free <= limit and early_allowed:
            b = bank_of(*self.tag[early_candidate])
            if not busy[b]:
                busy[b] = True
                early = early_candidate

        # buffer updates
        for e in (forced, early):
            if e is not None:
                self.writes[bank_of(*self.tag[e])] += 1
                freed.add(e)
        self.forced += forced is not None
        self.early += early is not None
        if written is not None:
            self.writes[bank_of(*written)] += 1
            for e in range(ENTRIES):
                if self.holds(e, written):
                    freed.add(e)
            self.return_queue.popleft()
        if dispatch and self.p5.kind in (FMA, MOV):
            tag = (self.p5.warp, self.p5.dest)
            for e in range(ENTRIES):
                if self.holds(e, tag):
                    freed.add(e)
        for e in freed:
            self.state[e] = "free"
            self.tag[e] = None
        if self.fma[-1] is not None:
            self.state[self.fma[-1]] = "written"
        self.fma = [None] + self.fma[:-1]

        # load-store port, lsu_ready held at 1
        if self.port_beat is not None:
            kind, tag = self.port_beat
            if kind == "load":
                self.lsu.append((self.cycle + self.lsu_latency, tag))
            self.port_beat = None
        self.beat_taken = bool(self.lsq)
        if self.lsq:
            self.port_beat = self.lsq.popleft()

        # dispatch
        release_now = self.releases.pop(self.cycle, [])
        if dispatch:
            op = self.p5
            if op.kind in (FMA, MOV):
                self.state[reserve] = "reserved"
                self.tag[reserve] = (op.warp, op.dest)
                self.serial += 1
                self.age[reserve] = self.serial
                self.fma[0] = reserve
                self.releases.setdefault(self.cycle + RELEASE_DELAY, []).append((op.warp, op.dest))
            elif op.kind == LOAD:
                self.lsq.append(("load", (op.warp, op.dest)))
            else:
                self.lsq.append(("address", None))
                self.lsq.append(("data", None))
            self.p5 = None
        if p4_go:
            self.p5 = self.p4
            self.p4 = None
        if leave:
            self.p4 = self.queue.popleft()

        # scoreboard releases
        for tag in release_now:
            self.pending.discard(tag)
        next_return_credits = self.return_credits
        if self.return_done is not None:
            self.pending.discard(self.return_done)
            next_return_credits += 1
        self.return_done = written

        # top return path
        sent = None
        if self.old_return:
            # every return is written into the single-port SRAM and read back later
            if self.return_buffer and self.return_credits > 0:
                sent = self.return_buffer.popleft()
            elif self.return_in is not None and len(self.return_buffer) < RETURN_BUFFER_DEPTH:
                self.return_buffer.append(self.return_in)
                self.return_in = None
        else:
            if self.return_credits > 0:
                if self.return_buffer:
                    sent = self.return_buffer.popleft()
                elif self.return_in is not None:
                    sent = self.return_in
                    self.return_in = None
            if self.return_in is not None and len(self.return_buffer) < RETURN_BUFFER_DEPTH:
                self.return_buffer.append(self.return_in)
                self.return_in = None
        if sent is not None:
            next_return_credits -= 1
            self.return_queue.append(sent)
        self.return_credits = next_return_credits
        if self.return_in is None and self.lsu and self.lsu[0][0] <= self.cycle:
            self.return_in = self.lsu.popleft()[1]

        # T1 issue and T0 skid buffer. A load-store queue credit comes back at the edge
        # after its beat left the queue.
        if self.issue is not None:
            self.queue.append(self.issue)
            self.issue = None
        next_credits = self.credits + (1 if self.credit_pulse else 0)
        self.credit_pulse = leave
        next_lsq_credits = self.lsq_credits + (1 if self.beat_taken else 0)
        if self.skid:
            op = self.skid[0]
            uniform_regs = [reg % 2 for kind, reg, last in op.sources if kind == UNIFORM]
            extra = max(uniform_regs.count(0), uniform_regs.count(1), 1) - 1
            banked = [(op.warp, reg) for kind, reg, last in op.sources if kind == BANK]
            if op.dest is not None:
                banked.append((op.warp, op.dest))
            lsq_short = not self.no_credits and self.lsq_credits < self.beats(op)
            if any(tag in pending for tag in banked) or self.credits == 0 or lsq_short:
                pass
            elif self.uniform_hold < extra:
                self.uniform_hold += 1
            else:
                self.uniform_hold = 0
                self.skid.popleft()
                if op.dest is not None:
                    self.pending.add((op.warp, op.dest))
                self.issue = op
                next_credits -= 1
                if not self.no_credits:
                    next_lsq_credits -= self.beats(op)
                self.issued += 1
        self.credits = next_credits
        self.lsq_credits = next_lsq_credits
        if skid_room:
            self.skid.append(next(self.program))
        self.cycle += 1


def run(name, cycles, warmup, seed, **switches):
    generator, latency = WORKLOADS[name]
    model = Model(generator(seed), switches.pop("lsu_latency", latency), **switches)
    for _ in range(warmup):
        model.step()
    issued, reads, writes = model.issued, list(model.reads), list(model.writes)
    forced, early, hits, lsq_waits = model.forced, model.early, model.hits, model.lsq_waits
    for _ in range(cycles):
        model.step()
    issued = model.issued - issued
    accesses = [model.reads[b] - reads[b] + model.writes[b] - writes[b] for b in range(BANKS)]
    return {
        "ipc": issued / cycles,
        "bank": [count / cycles for count in accesses],
        "per_op": sum(accesses) / issued,
        "forced": (model.forced - forced) / issued,
        "early": (model.early - early) / issued,
        "hits": (model.hits - hits) / issued,
        "lsq_waits": (model.lsq_waits - lsq_waits) / issued,
    }


CASES = [
    ("sustained", {}),
    ("sustained", {"old_candidate": True}),
    ("sustained", {"early_oldest": True}),
    ("sustained", {"lsq_depth": 4}),
    ("sustained", {"no_credits": True, "lsq_depth": 4}),
    ("sustained", {"forced_first": True}),
    ("sustained", {"old_threshold": True}),
    ("sustained", {"old_threshold": True, "old_forced": True}),
    ("uncorrelated", {}),
    ("uncorrelated", {"forced_first": True}),
    ("uncorrelated", {"old_candidate": True}),
    ("uncorrelated", {"early_oldest": True}),
    ("uncorrelated", {"old_forced": True}),
    ("uncorrelated", {"old_threshold": True, "old_forced": True}),
    ("load-loop", {}),
    ("load-loop", {"old_return": True}),
    ("load-loop", {"lsu_latency": 4}),
    ("load-loop", {"lsu_latency": 4, "old_return": True}),
    ("load-loop", {"no_credits": True, "lsq_depth": 4}),
    ("three-bank", {}),
    ("three-bank", {"forced_first": True}),
    ("three-bank", {"old_candidate": True}),
    ("three-bank", {"early_oldest": True}),
    ("three-bank", {"old_threshold": True, "old_forced": True}),
    ("store-burst", {}),
    ("store-burst", {"lsq_depth": 8}),
    ("store-burst", {"lsq_depth": 4}),
    ("store-burst", {"no_credits": True, "lsq_depth": 4}),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless the sustained workload reaches 0.9")
    args = parser.parse_args()

    print(f"{'workload':14} {'rules':26} {'IPC':>6} {'acc/op':>7} {'forced':>7} {'early':>7}"
          f" {'hits':>6} {'lsq':>6}  bank accesses per cycle")
    sustained_ipc = None
    for name, switches in CASES:
        result = run(name, args.cycles, args.warmup, args.seed, **dict(switches))
        rules = ",".join(k for k in switches if switches[k] is True) or "current"
        if "lsu_latency" in switches:
            rules += f",lsu {switches['lsu_latency']}"
        if "lsq_depth" in switches:
            rules += f",lsq {switches['lsq_depth']}"
        banks = " ".join(f"{x:.2f}" for x in result["bank"])
        print(f"{name:14} {rules:26} {result['ipc']:6.3f} {result['per_op']:7.2f}"
              f" {result['forced']:7.3f} {result['early']:7.3f} {result['hits']:6.2f}"
              f" {result['lsq_waits']:6.3f}  {banks}")
        if name == "sustained" and not switches:
            sustained_ipc = result["ipc"]
    if args.check and sustained_ipc < 0.9:
        print(f"sustained IPC {sustained_ipc:.3f} is below 0.9")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
