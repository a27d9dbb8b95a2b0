#!/usr/bin/env python3
"""Hold a level's last flow stage to its slack, unless signoff/pending lists the miss.

Usage: check_flow.py LEVEL STAGE [BUILD]

Reads BUILD/LEVEL/STAGE.log for the stage line that the flow prints
('stage STAGE: ... WNS x ps, TNS y ps'), BUILD/LEVEL/STAGE_hold.txt for the worst
hold path, and, where the stage reports them, the router's violation count and the
number of unrouted nets. A missing file or line fails.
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

    failed = results.count("FAIL")
    print(f"check_flow {level} {stage}: {results.count('PASS')} passed, {failed} failed, "
          f"{results.count('OPEN')} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
