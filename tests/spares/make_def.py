#!/usr/bin/env python3
"""Test layouts for the spare check: a copy of a level's DEF with spare groups on a grid."""

import argparse
import math
import re
import sys

SUFFIX = "_ASAP7_75t_R"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
KINDS = {
    "nand2": ("NAND2x1", ("A", "B"), "Y"),
    "nor2": ("NOR2x1", ("A", "B"), "Y"),
    "and2": ("AND2x2", ("A", "B"), "Y"),
    "or2": ("OR2x2", ("A", "B"), "Y"),
    "inv2": ("INVx2", ("A",), "Y"),
    "inv4": ("INVx4", ("A",), "Y"),
    "buf2": ("BUFx2", ("A",), "Y"),
    "buf4": ("BUFx4", ("A",), "Y"),
    "aoi21": ("AOI21x1", ("A1", "A2", "B"), "Y"),
    "oai21": ("OAI21x1", ("A1", "A2", "B"), "Y"),
    "mux": ("AO22x1", ("A1", "A2", "B1", "B2"), "Y"),
    "sdff": ("SDFHx1", ("CLK", "D", "SE", "SI"), "QN"),
    "rdff": ("DFFASRHQNx1", ("CLK", "D", "RESETN", "SETN"), "QN"),
    "icg": ("ICGx1", ("CLK", "ENA", "SE"), "GCLK"),
    "tielo": ("TIELOx1", (), "L"),
    "tiehi": ("TIEHIx1", (), "H"),
}
LOAD_PINS = {"A", "B", "A1", "A2", "B1", "B2", "C", "D"}
ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def widths(lef):
    sizes = {}
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = float(words[1])
            name = None
    return sizes


def survey(path):
    """Units, die, rows, placement blockages, and nets that a bad case can borrow."""
    units = die = None
    rows = []
    blockages = []
    nets = []
    clocks = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                die = points[0] + points[-1]
            elif line.startswith("ROW "):
                x, y, orient, count, step = ROW.match(line).groups()
                rows.append((int(y), int(x), int(x) + int(count) * int(step), orient))
            elif re.match(r"^[A-Z]+ \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                blockages.append(points[0] + points[1])
            elif section == "NETS" and line.startswith("    - ") and "spare_" not in line:
                head = line.split(" + ")[0]
                if head.rstrip().endswith(";") or (" + " not in line and not line.rstrip().endswith(";")):
                    continue
                pins = PIN.findall(head)
                if "USE CLOCK" in line:
                    clocks.append(line.split()[1])
                elif len(pins) >= 3 and all(inst != "PIN" for inst, _ in pins):
                    nets.append((line.split()[1], pins))
    return units, die, rows, blockages, nets, clocks


def free_spans(rows, blockages, height):
    spans = []
    for y, x0, x1, orient in rows:
        cuts = sorted((bx0, bx1) for bx0, by0, bx1, by1 in blockages if by0 < y + height / 2 < by1)
        start = x0
        for bx0, bx1 in cuts:
            if bx0 > start:
                spans.append((y, start, min(bx0, x1), orient))
            start = max(start, bx1)
        if start < x1:
            spans.append((y, start, x1, orient))
    return spans


def place_groups(spans, pitch, length, site_width):
    """One group near each grid point over the rows that has a row span long enough for a
    group within half a pitch, in a single run of cells along that span."""
    usable = [span for span in spans if span[2] - span[1] >= length]
    x_low = min(span[1] for span in usable)
    x_high = max(span[2] for span in usable)
    y_low = min(span[0] for span in usable)
    y_high = max(span[0] for span in usable)
    columns = max(1, math.ceil((x_high - x_low) / pitch))
    lines = max(1, math.ceil((y_high - y_low) / pitch))
    step_x = (x_high - x_low) / columns
    step_y = (y_high - y_low) / lines
    groups = []
    for j in range(lines):
        for i in range(columns):
            gx = x_low + (i + 0.5) * step_x
            gy = y_low + (j + 0.5) * step_y
            best = None
            for y, x0, x1, orient in usable:
                start = min(max(gx - length / 2, x0), x1 - length)
                distance = math.hypot(start + length / 2 - gx, y - gy)
                if best is None or distance < best[0]:
                    best = (distance, start, y, orient)
            distance, start, y, orient = best
            if distance > pitch / 2:
                continue
            centre = (start + length / 2, y)
            if any(math.dist(centre, other[2]) < pitch / 2 for other in groups):
                continue
            start = round(start)
            start += -start % site_width
            groups.append((start, y, centre, orient))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help="cell LEF of the spare masters")
    parser.add_argument("--pitch", type=float, default=28.0, help="grid pitch in um")
    parser.add_argument("--keepout", type=float, nargs=2, default=(30.0, 30.0))
    parser.add_argument("--case", default="good",
                        choices=["good", "hole", "no_kind", "keepout", "functional", "clock", "master",
                                 "load", "tie", "use", "float", "drain"])
    args = parser.parse_args()

    units, die, rows, blockages, nets, clocks = survey(args.source)
    sizes = widths(args.lef)
    cell_width = {kind: round(sizes[master + SUFFIX] * units) for kind, (master, _, _) in KINDS.items()}
    length = sum(cell_width.values())
    site_width = round(SITE_WIDTH * units)
    row_height = round(ROW_HEIGHT * units)
    spans = free_spans(rows, blockages, row_height)
    spots = place_groups(spans, args.pitch * units, length, site_width)

    components = {}
    for index, (start, y, centre, orient) in enumerate(spots, 1):
        x = start
        for kind, (master, _, _) in KINDS.items():
            components[f"spare_g{index:02d}_{kind}"] = [master + SUFFIX, x, y, orient]
            x += cell_width[kind]
    connections = {}
    for index in range(1, len(spots) + 1):
        group = f"spare_g{index:02d}"
        for kind, (_, inputs, output) in KINDS.items():
            for pin in inputs:
                connections[(f"{group}_{kind}", pin)] = f"{group}_{'hi' if pin == 'SETN' else 'lo'}"
            if kind in ("tielo", "tiehi"):
                connections[(f"{group}_{kind}", output)] = f"{group}_{kind[3:]}"
            elif index % 2 == 0:
                connections[(f"{group}_{kind}", output)] = f"{group}_{kind}_out"

    # Bad cases change group 1, the group nearest the keep-out, or the group whose loss
    # leaves the widest hole
    added = {}
    removed = {}
    note = ""
    if args.case == "hole":
        centres = [spot[2] for spot in spots]
        lonely = max(range(len(spots)), key=lambda k: min(math.dist(centres[k], centres[m])
                                                          for m in range(len(spots)) if m != k))
        group = f"spare_g{lonely + 1:02d}_"
        for name in [name for name in components if name.startswith(group)]:
            del components[name]
        connections = {key: net for key, net in connections.items() if not key[0].startswith(group)}
        note = f"removed group {lonely + 1} at ({centres[lonely][0] / units:.2f}, {centres[lonely][1] / units:.2f})"
    elif args.case == "no_kind":
        del components["spare_g01_aoi21"]
        connections = {key: net for key, net in connections.items() if key[0] != "spare_g01_aoi21"}
        note = "removed spare_g01_aoi21"
    elif args.case == "keepout":
        x = die[2] - round(args.keepout[0] * units / 2)
        y = die[3] - round(args.keepout[1] * units / 2)
        nearest = min(range(len(spots)), key=lambda k: math.dist(spots[k][2], (x, y)))
        name = f"spare_g{nearest + 1:02d}_inv2"
        components[name][1:3] = [x - x % site_width, y - y % row_height]
        note = f"moved {name} to ({x / units:.2f}, {y / units:.2f})"
    elif args.case == "functional":
        net, _ = nets[0]
        connections[("spare_g01_nand2", "A")] = net
        added[net] = [("spare_g01_nand2", "A")]
        note = f"spare_g01_nand2/A on {net}"
    elif args.case == "clock":
        net = clocks[0]
        connections[("spare_g01_sdff", "CLK")] = net
        added[net] = [("spare_g01_sdff", "CLK")]
        note = f"spare_g01_sdff/CLK on {net}"
    elif args.case == "master":
        components["spare_g01_buf4"][0] = "BUFx2" + SUFFIX
        note = "spare_g01_buf4 on BUFx2"
    elif args.case == "drain":
        # The inverter of the group whose loss leaves the widest hole is taken by a fix:
        # every group stays, but no free INVx2 is left near that one
        centres = [spot[2] for spot in spots]
        lonely = max(range(len(spots)), key=lambda k: min(math.dist(centres[k], centres[m])
                                                          for m in range(len(spots)) if m != k))
        name = f"spare_g{lonely + 1:02d}_inv2"
        net, pins = next(item for item in nets[1:] if any(pin in LOAD_PINS for _, pin in item[1]))
        load = next(pin for pin in pins if pin[1] in LOAD_PINS)
        removed[net] = load
        source, _ = nets[0]
        connections[(name, "Y")] = f"spare_g{lonely + 1:02d}_eco"
        added[f"spare_g{lonely + 1:02d}_eco"] = [load]
        connections[(name, "A")] = source
        added[source] = [(name, "A")]
        note = f"{name} takes {load[0]}/{load[1]} from {net}, its input on {source}"
    elif args.case in ("load", "tie", "use", "float"):
        net, pins = next(item for item in nets[1:] if any(pin in LOAD_PINS for _, pin in item[1]))
        load = next(pin for pin in pins if pin[1] in LOAD_PINS)
        removed[net] = load
        if args.case == "tie":
            added["spare_g01_lo"] = [load]
            note = f"{load[0]}/{load[1]} moved from {net} to spare_g01_lo"
        else:
            connections[("spare_g01_inv2", "Y")] = "spare_g01_eco"
            added["spare_g01_eco"] = [load]
            note = f"{load[0]}/{load[1]} moved from {net} to spare_g01_inv2/Y"
            if args.case == "float":
                connections.pop(("spare_g01_inv2", "A"))
                note += ", spare_g01_inv2/A on no net"
            if args.case == "use":
                source, _ = nets[0]
                connections[("spare_g01_inv2", "A")] = source
                added[source] = [("spare_g01_inv2", "A")]
                note += f", spare_g01_inv2/A on {source}"

    spare_nets = {}
    for (name, pin), net in connections.items():
        if net.startswith("spare_g"):
            spare_nets.setdefault(net, []).append((name, pin))
    for net, pins in added.items():
        if net.startswith("spare_g"):
            spare_nets.setdefault(net, []).extend(pins)

    # Spares that the source layout already holds are left out, with their tie nets
    old_cells = old_nets = 0
    with open(args.source) as source:
        section = None
        for line in source:
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.startswith("    - spare_g"):
                if section == "COMPONENTS":
                    old_cells += 1
                else:
                    old_nets += 1

    with open(args.source) as source, open(args.output, "w") as output:
        section = None
        skipping = False
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section in ("COMPONENTS", "NETS") and line.startswith("    - spare_g"):
                skipping = not line.rstrip().endswith(";")
                continue
            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
                output.write(f"COMPONENTS {int(line.split()[1]) - old_cells + len(components)} ;\n")
                for name, (master, x, y, orient) in components.items():
                    output.write(f"    - {name} {master} + SOURCE DIST + PLACED ( {x} {y} ) {orient} ;\n")
                continue
            if line.startswith("NETS "):
                section = "NETS"
                output.write(f"NETS {int(line.split()[1]) - old_nets + len(spare_nets)} ;\n")
                for net, pins in spare_nets.items():
                    # Long pin lists go over several lines, as the layout tool writes them
                    text = [f"( {name} {pin} )" for name, pin in pins]
                    lines = [" ".join(text[k:k + 6]) for k in range(0, len(text), 6)]
                    output.write(f"    - {net} " + "\n      ".join(lines) + " + USE SIGNAL ;\n")
                continue
            if line.startswith("END "):
                section = None
            if section == "NETS" and line.startswith("    - "):
                name = line.split()[1]
                if name in removed:
                    inst, pin = removed[name]
                    line = re.sub(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?", "", line, count=1)
                if name in added:
                    pins = " ".join(f"( {inst} {pin} )" for inst, pin in added[name])
                    line = line.replace(f"- {name} ", f"- {name} {pins} ", 1)
            output.write(line)

    print(f"{args.output}: {len(spots)} groups at a {args.pitch:g} um pitch, case {args.case}"
          + (f": {note}" if note else ""))
    print(f"groups {len(spots) - (args.case == 'hole')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
