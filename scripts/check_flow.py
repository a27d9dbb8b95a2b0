#!/usr/bin/env python3
"""Hold a level's last flow stage to its slack, unless signoff/pending lists the miss.

Usage: check_flow.py LEVEL STAGE [BUILD]

Reads BUILD/LEVEL/STAGE.log. After the clock tree the back end prints a line for each
corner ('stage NAME CORNER: setup WNS a TNS b, hold WNS c TNS d ps'), and the last
such line of each corner is judged. Before it, the stage line ('stage STAGE: ... WNS x
ps, TNS y ps') gives setup at SS and BUILD/LEVEL/STAGE_hold.txt the worst hold path.
From routing on, the router's last violation count in route.log is judged too. A
missing file or line fails.
"""

import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2])
        return 2
    level, stage = sys.argv[1], sys.argv[2]
    build = pathlib.Path(sys.argv[3] if len(sys.argv) == 4 else "build")
    waived = pending_keys(pathlib.Path("signoff/pending"))
    results = []

    def judge(name, ok, text):
        key = f"{level}.flow.{name}"
        if ok:
            verdict = "PASS"
        elif key in waived:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
        results.append(verdict)
        print(f"{verdict:5} {key}: {text}")

    log = build / level / f"{stage}.log"
    corners = {}
    if log.exists():
        pattern = r"^stage \S+ (\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+) ps"
        for corner, *figures in re.findall(pattern, log.read_text(errors="replace"), re.M):
            corners[corner] = [float(x) for x in figures]
    if corners:
        for corner, (wns, tns, hold, hold_tns) in sorted(corners.items()):
            judge(f"setup.{corner}", wns >= 0, f"WNS {wns} ps, TNS {tns} ps")
            judge(f"hold.{corner}", hold >= 0, f"WNS {hold} ps, TNS {hold_tns} ps")
        # The ECO stage checks its own routing; every other stage counts on the router's last pass
        if stage == "eco":
            route = log
            found = re.findall(r"^eco: router violations in the final check: (\d+)", log.read_text(), re.M)
        else:
            route = build / level / "route.log"
            found = re.findall(r"Number of violations = (\d+)", route.read_text()) if route.exists() else []
        if not found:
            judge("drc", False, f"no violation count in {route}")
        else:
            judge("drc", int(found[-1]) == 0, f"{found[-1]} router violations")
        return finish(level, stage, results)
    if not log.exists():
        judge("setup", False, f"{log} is missing")
    else:
        text = log.read_text(errors="replace")
        found = re.findall(rf"^stage {stage}: .*WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps", text, re.M)
        if not found:
            judge("setup", False, f"no stage line with WNS and TNS in {log}")
        else:
            wns, tns = (float(x) for x in found[-1])
            judge("setup", wns >= 0, f"WNS {wns} ps, TNS {tns} ps at SS")
        drc = re.findall(rf"^stage {stage}: .*router violations (\d+)", text, re.M)
        if drc:
            judge("drc", int(drc[-1]) == 0, f"{drc[-1]} router violations")
        unrouted = re.findall(rf"^stage {stage}: .*unrouted nets (\d+)", text, re.M)
        if unrouted:
            judge("unrouted", int(unrouted[-1]) == 0, f"{unrouted[-1]} unrouted nets")

    hold = build / level / f"{stage}_hold.txt"
    if not hold.exists():
        judge("hold", False, f"{hold} is missing")
    else:
        found = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", hold.read_text(), re.M)
        if not found:
            judge("hold", False, f"no slack line in {hold}")
        else:
            slack = float(found.group(1))
            judge("hold", slack >= 0, f"worst hold slack {slack} ps")

    return finish(level, stage, results)


def finish(level, stage, results):
    failed = results.count("FAIL")
    print(f"check_flow {level} {stage}: {results.count('PASS')} passed, {failed} failed, "
          f"{results.count('OPEN')} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
