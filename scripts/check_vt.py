#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and in the whole design.

Usage: check_vt.py [--top MODULE] [--limit PERCENT] [--pending FILE] NETLIST...
"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# Physical cells carry no logic and are left out, as are macros
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.IGNORECASE)
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_modules(paths):
    """{module: Counter of the cells and modules that it instantiates}"""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for body in re.split(r"^\s*endmodule\b", text, flags=re.MULTILINE):
            found = MODULE.search(body)
            if not found:
                continue
            contents = collections.Counter()
            for master, _ in INSTANCE.findall(body[found.end():]):
                if master not in KEYWORDS:
                    contents[master] += 1
            modules[found.group(1)] = contents
    return modules


def flavours(modules, name, memo):
    """Counter of flavours over every leaf cell below a module, copies included"""
    if name in memo:
        return memo[name]
    total = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for flavour, cells in flavours(modules, master, memo).items():
                total[flavour] += cells * count
            continue
        if PHYSICAL.match(master):
            continue
        suffix = CELL.search(master)
        if suffix:
            total[FLAVOURS[suffix.group(1)]] += count
    memo[name] = total
    return total


def own_flavours(modules, name):
    own = {master: count for master, count in modules[name].items() if master not in modules}
    return flavours({name: own}, name, {})


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.append(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="elko_orf")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        print(f"FAIL check_vt: no module {args.top} in {' '.join(args.netlists)}")
        print("0 passed, 1 failed")
        return 1
    pending = pending_keys(pathlib.Path(args.pending))

    # Each level's own cells, then the whole design with every copy of a level below
    items = [(f"{name}.slvt.level", own_flavours(modules, name)) for name in modules]
    items.append((f"{args.top}.slvt.whole", flavours(modules, args.top, {})))

    passed = failed = listed = 0
    for key, counts in items:
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells if cells else 0.0
        if cells and share <= args.limit:
            verdict = "PASS"
            passed += 1
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in pending):
            verdict = "PEND"
            listed += 1
        else:
            verdict = "FAIL"
            failed += 1
        split = ", ".join(f"{flavour} {100.0 * counts[flavour] / max(cells, 1):.1f}%"
                          for flavour in ("LVT", "RVT", "SLVT"))
        print(f"{verdict} {key} SLVT {counts['SLVT']:,} of {cells:,} cells, {share:.1f}% "
              f"(limit {args.limit:g}%; {split})")
    if listed:
        print(f"{listed} failing items are listed in {args.pending}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
