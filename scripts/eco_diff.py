#!/usr/bin/env python3
"""Cells and wires changed between a level's DEF before and after a metal-only ECO"""
import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  eco_diff: {error}")
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL  eco_diff: no {name} section in {path}")
        sections[name] = match.group(1)
    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            if fields:
                sys.exit(f"FAIL  eco_diff: unparsed component in {path}: {' '.join(fields[:6])}")
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[fields[1]] = (fields[2], place.groups() if place else None)
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for entry in re.split(r";\s*\n", sections[name]):
            fields = entry.split()
            if not fields:
                continue
            if fields[0] != "-":
                sys.exit(f"FAIL  eco_diff: unparsed net in {path}: {' '.join(fields[:6])}")
            pins = sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))
            wiring = " ".join(entry.split("+", 1)[1].split()) if "+" in entry else ""
            nets[(name, fields[1])] = (pins, wiring)
    return components, nets


def layers(wiring):
    return sorted(set(re.findall(r"\b(M\d+)\b", wiring)) | set(re.findall(r"\b(V\d+)\w*", wiring)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="the ECO's list of nets routed again")
    args = parser.parse_args()

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    failed = []

    changes = defaultdict(list)
    for name, (master, place) in after_cells.items():
        if name not in before_cells:
            changes["added"].append(name)
        elif before_cells[name][0] != master:
            changes["resized"].append(name)
        elif before_cells[name][1] != place:
            changes["moved"].append(name)
    changes["removed"] = [name for name in before_cells if name not in after_cells]
    for kind in ("added", "removed", "moved", "resized"):
        print(f"cells {kind}: {len(changes[kind])} {' '.join(changes[kind][:5])}")
        if changes[kind]:
            failed.append(f"{len(changes[kind])} cells {kind}")

    changed = []
    for key in sorted(set(before_nets) | set(after_nets)):
        if before_nets.get(key) != after_nets.get(key):
            changed.append(key)
    special = [name for section, name in changed if section == "SPECIALNETS"]
    if special:
        failed.append(f"special nets changed: {' '.join(special[:5])}")
    print(f"nets changed: {len(changed)}")
    used_layers = set()
    for section, name in changed:
        old = before_nets.get((section, name), ([], ""))
        new = after_nets.get((section, name), ([], ""))
        old_layers, new_layers = layers(old[1]), layers(new[1])
        used_layers |= set(old_layers) | set(new_layers)
        pins = "pins changed" if old[0] != new[0] else "pins kept"
        print(f"  {name}: {pins}, layers {'/'.join(old_layers) or '-'} before, {'/'.join(new_layers) or '-'} after")
        for pin in sorted(set(map(tuple, new[0])) - set(map(tuple, old[0]))):
            if pin[0].startswith("spare_g"):
                print(f"    spare pin {pin[0]}/{pin[1]} joined")
    print(f"layers with changed wires: {' '.join(sorted(used_layers, key=lambda l: (l[0], int(l[1:]))))}")

    if args.nets:
        try:
            listed = {line.strip() for line in open(args.nets) if line.strip()}
        except OSError as error:
            sys.exit(f"FAIL  eco_diff: {error}")
        strays = [name for section, name in changed if name not in listed]
        print(f"nets changed beyond the ECO's list: {len(strays)} {' '.join(strays[:8])}")
        if strays:
            failed.append(f"{len(strays)} nets changed beyond the ECO's list")

    if failed:
        print(f"FAIL  eco_diff: {'; '.join(failed)}")
        return 1
    print(f"PASS  eco_diff: no cell changed, {len(changed)} nets routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
