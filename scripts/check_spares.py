#!/usr/bin/env python3
"""Spare cell groups of a placed level: kinds and masters, reach over the rows, ties."""

import argparse
import bisect
import collections
import math
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SUFFIX = "_ASAP7_75t_R"

# Master, inputs and outputs of each kind. The kit has no 2:1 multiplexer, so an AO22
# stands in for it.
KINDS = {
    "nand2": ("NAND2x1", ("A", "B"), ("Y",)),
    "nor2": ("NOR2x1", ("A", "B"), ("Y",)),
    "and2": ("AND2x2", ("A", "B"), ("Y",)),
    "or2": ("OR2x2", ("A", "B"), ("Y",)),
    "inv2": ("INVx2", ("A",), ("Y",)),
    "inv4": ("INVx4", ("A",), ("Y",)),
    "buf2": ("BUFx2", ("A",), ("Y",)),
    "buf4": ("BUFx4", ("A",), ("Y",)),
    "aoi21": ("AOI21x1", ("A1", "A2", "B"), ("Y",)),
    "oai21": ("OAI21x1", ("A1", "A2", "B"), ("Y",)),
    "mux": ("AO22x1", ("A1", "A2", "B1", "B2"), ("Y",)),
    "sdff": ("SDFHx1", ("CLK", "D", "SE", "SI"), ("QN",)),
    "rdff": ("DFFASRHQNx1", ("CLK", "D", "RESETN", "SETN"), ("QN",)),
    "icg": ("ICGx1", ("CLK", "ENA", "SE"), ("GCLK",)),
}
# Tie cells: master, output pin and the suffix of the net that it drives
TIES = {
    "tielo": ("TIELOx1", "L", "lo"),
    "tiehi": ("TIEHIx1", "H", "hi"),
}
CLOCKED = {"sdff", "rdff", "icg"}
# The spare flop with asynchronous reset is held in reset, with its set pin inactive
HIGH_INPUTS = {("rdff", "SETN")}

SPARE = re.compile(r"spare_g(\d{2,})_(\w+)$")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)\s*;")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "SPECIALNETS", "GROUPS", "PROPERTYDEFINITIONS",
           "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "SLOTS"}


class DefError(Exception):
    pass


def level_settings(level):
    """Spare figures, keep-out and LEFs as the layout scripts take them from the level's setup."""
    script = "\n".join([
        "source flow/lib/platform.tcl",
        f"source flow/{level}/setup.tcl",
        "foreach name {spare_groups spare_radius keepout} {",
        "    puts [expr {[info exists $name] ? [set $name] : {}}]",
        "}",
        "puts [concat [lmap vt $vt_order {cell_lef $vt}] [lmap macro $macros {macro_lef $macro}]]",
    ])
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    except OSError as error:
        raise DefError(f"tclsh: {error.strerror}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) < 4:
        raise DefError(f"flow/{level}/setup.tcl: {result.stderr.strip() or 'no settings printed'}")
    groups, radius, keepout, lefs = lines[-4:]
    try:
        return {
            "groups": int(groups) if groups else None,
            "radius": float(radius) if radius else None,
            "keepout": [float(value) for value in keepout.split()] or None,
            "lef": [str(ROOT / path) for path in lefs.split()],
        }
    except ValueError:
        raise DefError(f"flow/{level}/setup.tcl: spare_groups {groups!r}, spare_radius {radius!r}, "
                       f"keepout {keepout!r} are not all numbers")


def read_lefs(paths):
    """{macro: (class, width, height)} in microns, and {site: (width, height)}."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        with handle:
            name = None
            site = None
            kind = None
            size = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, kind, size = words[1], None, None
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site, size = words[1], None
                elif words[0] == "CLASS" and kind is None and len(words) > 1:
                    kind = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if name is not None and words[1] == name:
                        if size is None:
                            raise DefError(f"{path}: macro {name} has no size")
                        masters[name] = (kind, *size)
                        name = None
                    elif site is not None and words[1] == site:
                        if size is None:
                            raise DefError(f"{path}: site {site} has no size")
                        sites[site] = size
                        site = None
    return masters, sites


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.blockages = []
        self.masters = set()
        self.spares = {}
        self.macros = []
        self.nets = {}
        self.clock_nets = set()
        self.duplicates = []
        self.sections = set()


def statements(lines, section):
    """Statements of a section up to its END line, each as (line number, text)."""
    parts = []
    for number, line in lines:
        if not parts and line.startswith(f"END {section}"):
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield number, " ".join(parts) if len(parts) > 1 else line
            parts = []
    raise DefError(f"no END {section}")


def read_components(lines, count, layout, blocks, path):
    found = 0
    for number, text in statements(lines, "COMPONENTS"):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"{path}:{number}: unparsed component {text.strip()[:80]}")
        found += 1
        name, master = words[1], words[2]
        layout.masters.add(master)
        spare = name.startswith("spare_")
        if not spare and master not in blocks:
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise DefError(f"{path}:{number}: unparsed placement of {name}")
                break
        if spare:
            if name in layout.spares:
                layout.duplicates.append(name)
            layout.spares[name] = (master, place)
        elif place:
            layout.macros.append((name, master, place))
    if found != count:
        raise DefError(f"{path}: COMPONENTS gives {count} and holds {found}")


def read_nets(lines, count, layout, path):
    """Pin lists of the nets that name a spare; the routing that follows is passed over."""
    found = 0
    inside = False
    collecting = False
    head = []
    for number, line in lines:
        if not inside:
            if line.startswith("END NETS"):
                break
            if not line.lstrip().startswith("- "):
                raise DefError(f"{path}:{number}: unparsed net line {line.strip()[:80]}")
            inside = collecting = True
            head = []
            found += 1
        if collecting:
            text = " " + line
            cut = [index for index in (text.find(" + "), text.find(";")) if index >= 0]
            if not cut:
                head.append(text)
                continue
            head.append(text[:min(cut)])
            collecting = False
            words = "".join(head).split()
            pins = words[2:]
            if (len(words) < 2 or words[0] != "-" or len(pins) % 4 or pins[0::4].count("(") * 4 != len(pins)
                    or pins[3::4].count(")") * 4 != len(pins)):
                raise DefError(f"{path}:{number}: unparsed net {' '.join(words)[:80]}")
            if any(word.startswith("spare_") for word in pins[1::4]):
                layout.nets[words[1]] = list(zip(pins[1::4], pins[2::4]))
                if "USE CLOCK" in text[min(cut):]:
                    layout.clock_nets.add(words[1])
        if line.rstrip().endswith(";"):
            inside = False
    else:
        raise DefError(f"{path}: no END NETS")
    if inside:
        raise DefError(f"{path}: the last net has no end")
    if found != count:
        raise DefError(f"{path}: NETS gives {count} and holds {found}")


def read_blockages(lines, layout, path):
    for number, text in statements(lines, "BLOCKAGES"):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{path}:{number}: unparsed blockage {text.strip()[:80]}")
        if words[1] != "PLACEMENT":
            continue
        if "POLYGON" in words:
            raise DefError(f"{path}:{number}: placement blockage drawn as a polygon")
        points = [(int(x), int(y)) for x, y in POINT.findall(text)]
        if not points or len(points) % 2 or words.count("RECT") * 2 != len(points):
            raise DefError(f"{path}:{number}: unparsed blockage {text.strip()[:80]}")
        for first, second in zip(points[::2], points[1::2]):
            layout.blockages.append((min(first[0], second[0]), min(first[1], second[1]),
                                     max(first[0], second[0]), max(first[1], second[1])))


def read_def(path, blocks):
    layout = Layout()
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "ROW":
                parsed = ROW.match(line.strip())
                if not parsed:
                    raise DefError(f"{path}:{number}: unparsed row {line.strip()[:80]}")
                name, site, x, y, across, up, step_x, step_y = parsed.groups()
                if int(up) != 1 or int(step_y) != 0:
                    raise DefError(f"{path}:{number}: row {name} is not a single horizontal row")
                layout.rows.append((name, site, int(x), int(y), int(across), int(step_x)))
            elif key == "COMPONENTS":
                read_components(lines, int(words[1]), layout, blocks, path)
                layout.sections.add(key)
            elif key == "NETS":
                read_nets(lines, int(words[1]), layout, path)
                layout.sections.add(key)
            elif key == "BLOCKAGES":
                read_blockages(lines, layout, path)
            elif key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) < 2:
                    raise DefError(f"{path}:{number}: unparsed die area")
                layout.die = (min(p[0] for p in points), min(p[1] for p in points),
                              max(p[0] for p in points), max(p[1] for p in points))
            elif key in SKIPPED:
                for _, skipped in lines:
                    if skipped.startswith(f"END {key}"):
                        break
                else:
                    raise DefError(f"{path}: no END {key}")
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
    missing = [item for item, present in (("DESIGN", layout.design), ("UNITS", layout.dbu),
                                           ("DIEAREA", layout.die), ("ROW", layout.rows),
                                           ("COMPONENTS", "COMPONENTS" in layout.sections),
                                           ("NETS", "NETS" in layout.sections), ("END DESIGN", ended))
               if not present]
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    return layout


def cell_box(place, size, dbu):
    x, y, orient = place
    width = round(size[0] * dbu)
    height = round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def lower_envelope(centres, row_y):
    """Nearest centre along the line y = row_y: the breakpoints in x and the centre that
    owns each span. Squared distance less x squared is a line in x for each centre, and
    the nearest centre is the lowest of those lines."""
    lines = sorted(((-2.0 * cx, cx * cx + (row_y - cy) ** 2, index) for index, (cx, cy) in enumerate(centres)),
                   key=lambda line: (-line[0], line[1]))
    hull = []
    for line in lines:
        if hull and hull[-1][0] == line[0]:
            continue
        while len(hull) >= 2:
            (m1, b1, _), (m2, b2, _) = hull[-2], hull[-1]
            if (line[1] - b1) * (m1 - m2) <= (b2 - b1) * (m1 - line[0]):
                hull.pop()
            else:
                break
        hull.append(line)
    breaks = [(hull[k + 1][1] - hull[k][1]) / (hull[k][0] - hull[k + 1][0]) for k in range(len(hull) - 1)]
    return breaks, [line[2] for line in hull]


def reach(layout, centres, sites, skip):
    """Largest distance from a row site's centre to its nearest group centre, with the site,
    and the counts of sites measured and skipped. Along a row only the ends of each free
    run of sites and the sites beside a change of nearest centre can be farthest."""
    worst = (-1.0, None)
    measured = skipped = 0
    for name, site, x0, y0, across, step in layout.rows:
        site_width, site_height = (round(value * layout.dbu) for value in sites[site])
        row_y = y0 + site_height / 2
        offset = x0 + site_width / 2
        blocked = []
        for bx0, by0, bx1, by1 in skip:
            if by0 < row_y < by1:
                first = max(0, math.floor((bx0 - offset) / step) + 1)
                last = min(across - 1, math.ceil((bx1 - offset) / step) - 1)
                if first <= last:
                    blocked.append((first, last))
        runs = []
        start = 0
        for first, last in sorted(blocked):
            if first > start:
                runs.append((start, first - 1))
            start = max(start, last + 1)
        if start <= across - 1:
            runs.append((start, across - 1))
        covered = sum(last - first + 1 for first, last in runs)
        measured += covered
        skipped += across - covered
        if not runs:
            continue
        breaks, owners = lower_envelope(centres, row_y)
        for first, last in runs:
            candidates = {first, last}
            left = offset + first * step
            right = offset + last * step
            for index in range(bisect.bisect_right(breaks, left), bisect.bisect_left(breaks, right)):
                before = math.floor((breaks[index] - offset) / step)
                candidates.update(site for site in (before, before + 1) if first <= site <= last)
            for site_index in candidates:
                x = offset + site_index * step
                owner = owners[bisect.bisect_left(breaks, x)]
                cx, cy = centres[owner]
                distance = math.hypot(x - cx, row_y - cy)
                if distance > worst[0]:
                    worst = (distance, (x, row_y, name, owner))
    return worst, measured, skipped


def sample(items, separator=" ", limit=5):
    if not items:
        return ""
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return f" ({separator.join(items[:limit])}{more})"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Judge:
    def __init__(self, level, pending):
        self.level = level
        self.waived = pending_keys(pending)
        self.results = []
        self.began = time.monotonic()

    def __call__(self, name, ok, text):
        key = f"{self.level}.spares.{name}"
        verdict = "PASS" if ok else "OPEN" if key in self.waived else "FAIL"
        self.results.append(verdict)
        print(f"{verdict:5} {key}: {text}")

    def finish(self):
        failed = self.results.count("FAIL")
        print(f"check_spares {self.level}: {self.results.count('PASS')} passed, {failed} failed, "
              f"{self.results.count('OPEN')} pending ({time.monotonic() - self.began:.1f} s)")
        return 1 if failed else 0


def read_inputs(args):
    """Settings, views and layout, with the keep-out square in database units."""
    settings = level_settings(args.level) if args.level else {}
    names = {"groups": "spare_groups", "radius": "spare_radius", "keepout": "keepout", "lef": "LEFs"}
    for name in names:
        if getattr(args, name) is None:
            setattr(args, name, settings.get(name))
    missing = [names[name] for name in names if getattr(args, name) is None]
    if missing:
        source = f"flow/{args.level}/setup.tcl" if args.level else "the command line"
        raise DefError(f"{source} gives no {', '.join(missing)}")
    if len(args.keepout) not in (2, 4):
        raise DefError(f"the keep-out takes 2 or 4 figures, not {len(args.keepout)}")

    masters, sites = read_lefs(args.lef)
    blocks = {name for name, (kind, _, _) in masters.items() if kind == "BLOCK"}
    layout = read_def(args.layout, blocks)
    unknown = sorted(layout.masters - set(masters))
    if unknown:
        raise DefError(f"no LEF gives the size of {len(unknown)} masters{sample(unknown)}")
    unknown = sorted({row[1] for row in layout.rows} - set(sites))
    if unknown:
        raise DefError(f"no LEF gives the size of the sites {' '.join(unknown)}")

    dbu = layout.dbu
    if len(args.keepout) == 2:
        keepout = (layout.die[2] - round(args.keepout[0] * dbu), layout.die[3] - round(args.keepout[1] * dbu),
                   layout.die[2], layout.die[3])
    else:
        keepout = tuple(round(value * dbu) for value in args.keepout)
    return layout, masters, sites, keepout


def check_groups(layout, expected, judge):
    """Spare names by group and kind, after the table of kinds and masters."""
    groups = collections.defaultdict(dict)
    misnamed = sorted(layout.duplicates)
    wrong_master = []
    table = collections.Counter()
    for name, (master, _) in sorted(layout.spares.items()):
        parsed = SPARE.match(name)
        kind = parsed.group(2) if parsed else None
        wanted = KINDS.get(kind, TIES.get(kind, (None,)))[0]
        if wanted is None:
            misnamed.append(name)
            continue
        groups[parsed.group(1)][kind] = name
        table[(kind, master)] += 1
        if master != wanted + SUFFIX:
            wrong_master.append(f"{name} ({master})")

    numbers = sorted(groups, key=int)
    ties = sum(count for (kind, _), count in table.items() if kind in TIES)
    span = f"g{numbers[0]} to g{numbers[-1]}" if numbers else "none"
    print(f"groups: {len(groups)} ({span}), {ties} tie cells")
    print(f"{'kind':8} {'master':26} {'count':>5}")
    for kind in list(KINDS) + list(TIES):
        wanted = KINDS.get(kind, TIES.get(kind))[0] + SUFFIX
        print(f"{kind:8} {wanted:26} {table[(kind, wanted)]:5}")
        for (other_kind, master), count in sorted(table.items()):
            if other_kind == kind and master != wanted:
                print(f"{kind:8} {master:26} {count:5}  unexpected")

    judge("masters", not wrong_master,
          f"{len(wrong_master)} spares on another master than their kind's{sample(wrong_master)}")
    lacking = [f"g{number}:{kind}" for number in numbers for kind in list(KINDS) + list(TIES)
               if kind not in groups[number]]
    judge("kinds", not lacking and not misnamed,
          f"{len(lacking)} kinds missing from their group{sample(lacking)}, "
          f"{len(misnamed)} spare names out of pattern or repeated{sample(misnamed)}")
    judge("groups", len(groups) == expected and ties == 2 * expected,
          f"{len(groups)} groups and {ties} tie cells (expected {expected} and {2 * expected})")
    return {number: groups[number] for number in numbers}, misnamed


def check_placement(layout, masters, groups, misnamed, keepout, judge):
    """Spares out of the keep-out, and the centre of each group."""
    dbu = layout.dbu
    unplaced = []
    inside = []
    centres = {}
    for number, members in groups.items():
        points = []
        for name in members.values():
            master, place = layout.spares[name]
            if place is None:
                unplaced.append(name)
                continue
            box = cell_box(place, masters[master][1:], dbu)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if overlaps(box, keepout):
                inside.append(name)
        if points:
            centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for name in misnamed:
        master, place = layout.spares.get(name, (None, None))
        if place and overlaps(cell_box(place, masters[master][1:], dbu), keepout):
            inside.append(name)
    square = "({:g}, {:g}) to ({:g}, {:g})".format(*(value / dbu for value in keepout))
    judge("placement", not unplaced and not inside,
          f"{len(inside)} spares in the keep-out {square} um{sample(inside)}, "
          f"{len(unplaced)} unplaced{sample(unplaced)}")
    return centres


def check_reach(layout, masters, sites, centres, keepout, radius, judge):
    dbu = layout.dbu
    skip = list(layout.blockages) + [keepout]
    for _, master, place in layout.macros:
        skip.append(cell_box(place, masters[master][1:], dbu))
    if not centres:
        judge("distance", False, "no placed group to measure from")
        return
    order = list(centres)
    (distance, (x, y, row, owner)), measured, skipped = reach(layout, [centres[n] for n in order], sites, skip)
    cx, cy = centres[order[owner]]
    judge("distance", distance <= radius * dbu,
          f"largest distance from a row site to a group centre {distance / dbu:.2f} um "
          f"(at most {radius:g}), at ({x / dbu:.3f}, {y / dbu:.3f}) in {row}, "
          f"nearest g{order[owner]} at ({cx / dbu:.2f}, {cy / dbu:.2f}); "
          f"{measured} sites measured, {skipped} under blockages, macros or the keep-out")


def check_connections(layout, groups, listed, allow_used, judge):
    """Inputs on the group's tie nets, outputs free and tie nets to themselves. A spare
    named as used, or with --allow-used one whose output has a load, is listed instead."""
    net_of = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            net_of[pin] = net
    unknown = sorted(listed - set(layout.spares))
    if unknown:
        judge("used", False, f"{len(unknown)} names given as used are no spares{sample(unknown)}")

    def loads(name, pin):
        net = net_of.get((name, pin))
        return [other for other in layout.nets.get(net, []) if other != (name, pin)] if net else []

    taken = {}
    off_tie = []
    clocked = []
    loaded = []
    tie_pins = collections.defaultdict(set)
    for number, members in groups.items():
        for kind, name in members.items():
            if kind in TIES:
                continue
            _, inputs, outputs = KINDS[kind]
            wrong = []
            for pin in inputs:
                want = f"spare_g{number}_{'hi' if (kind, pin) in HIGH_INPUTS else 'lo'}"
                tie_pins[want].add((name, pin))
                if net_of.get((name, pin)) != want:
                    wrong.append((pin, net_of.get((name, pin))))
            driven = [(pin, net_of[(name, pin)], len(loads(name, pin))) for pin in outputs if loads(name, pin)]
            if (name in listed and (wrong or driven)) or (allow_used and driven):
                taken[name] = wrong, driven
                continue
            for pin, net in wrong:
                if pin == "CLK" and kind in CLOCKED:
                    clocked.append(f"{name}/{pin} on {'clock net ' if net in layout.clock_nets else ''}{net or 'no net'}")
                else:
                    off_tie.append(f"{name}/{pin} on {net or 'no net'}")
            loaded.extend(f"{name}/{pin} drives {count} loads on {net}" for pin, net, count in driven)

    judge("inputs", not off_tie,
          f"{len(off_tie)} inputs of unused spares off their group's tie net{sample(off_tie, '; ')}")
    judge("clocks", not clocked,
          f"{len(clocked)} clock pins of unused spare flops and clock gates off their tie net{sample(clocked, '; ')}")
    judge("outputs", not loaded, f"{len(loaded)} outputs of unused spares with a load{sample(loaded, '; ')}")

    # Tie cells and what their nets carry
    tie_faults = []
    foreign = []
    for number, members in groups.items():
        for kind, (_, pin, end) in TIES.items():
            name = members.get(kind)
            net = f"spare_g{number}_{end}"
            if name and net_of.get((name, pin)) != net:
                tie_faults.append(f"{name}/{pin} on {net_of.get((name, pin)) or 'no net'}, not {net}")
            for other in layout.nets.get(net, []):
                if other == (name, pin) or other in tie_pins[net] or other[0] in taken:
                    continue
                if name and (allow_used or name in listed):
                    taken.setdefault(name, ([], [(pin, net, len(layout.nets[net]) - 1)]))
                else:
                    foreign.append(f"{other[0]}/{other[1]} on {net}")
    judge("ties", not tie_faults and not foreign,
          f"{len(tie_faults)} tie cells off their net{sample(tie_faults, '; ')}, "
          f"{len(foreign)} other pins on the tie nets{sample(foreign, '; ')}")

    # A spare that a metal change took must have every input on a net
    floating = [f"{name}/{pin}" for name, (wrong, _) in sorted(taken.items()) for pin, net in wrong if not net]
    judge("floating", not floating, f"{len(floating)} inputs of used spares on no net{sample(floating, '; ')}")

    if taken:
        print(f"used: {len(taken)} spares taken by a metal change")
    for name, (wrong, driven) in sorted(taken.items()):
        moved = ", ".join(f"{pin} on {net or 'no net'}" for pin, net in wrong) or "inputs tied"
        drives = ", ".join(f"{pin} drives {count} loads on {net}" for pin, net, count in driven) or "no load"
        print(f"used  {name}: {moved}; {drives}")
    for name in sorted(listed & set(layout.spares) - set(taken)):
        print(f"note  {name} is listed as used but still tied")
    return taken


def check_free_reach(layout, masters, sites, centres, groups, taken, keepout, radius, judge):
    """Reach of each kind over the groups where a spare of that kind is still free, so
    that a fix that takes the last free one of a kind nearby is seen. Before any edit
    every kind is free in every group and this equals the group distance."""
    dbu = layout.dbu
    skip = list(layout.blockages) + [keepout]
    for _, master, place in layout.macros:
        skip.append(cell_box(place, masters[master][1:], dbu))
    measured = {}
    worst = None
    lacking = []
    for kind in KINDS:
        free = tuple(number for number, members in groups.items()
                     if number in centres and kind in members and members[kind] not in taken)
        if not free:
            lacking.append(kind)
            continue
        if free not in measured:
            measured[free] = reach(layout, [centres[n] for n in free], sites, skip)[0]
        distance, (x, y, row, owner) = measured[free]
        if len(free) < len(centres):
            print(f"free  {kind}: {len(free)} of {len(centres)} groups, farthest row site "
                  f"{distance / dbu:.2f} um from one, at ({x / dbu:.3f}, {y / dbu:.3f})")
        if worst is None or distance > worst[0]:
            worst = (distance, kind, x, y, free[owner], len(free))
    if worst is None:
        judge("free", False, "no free spare of any kind")
        return
    distance, kind, x, y, number, count = worst
    judge("free", distance <= radius * dbu and not lacking,
          f"largest distance from a row site to a free spare of its kind {distance / dbu:.2f} um "
          f"(at most {radius:g}), {kind} at ({x / dbu:.3f}, {y / dbu:.3f}), nearest free in g{number}, "
          f"{count} groups with one free; {len(lacking)} kinds with none free{sample(lacking)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--level", help="level whose setup gives spare_groups, spare_radius, keepout "
                        "and the LEFs where these options are left out")
    parser.add_argument("--groups", type=int, help="number of groups expected")
    parser.add_argument("--radius", type=float, help="largest distance in um from a row site to a group")
    parser.add_argument("--keepout", type=float, nargs="+", metavar="UM",
                        help="W H at the die's north-east corner, or X0 Y0 X1 Y1")
    parser.add_argument("--lef", nargs="+", help="LEFs that give the sizes of every master")
    used = parser.add_mutually_exclusive_group()
    used.add_argument("--used", default="", help="spares taken by a metal change, comma or space separated")
    used.add_argument("--allow-used", action="store_true",
                      help="take as used every spare whose output drives a load")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    args = parser.parse_args()

    judge = Judge(args.level or pathlib.Path(args.layout).stem, pathlib.Path(args.pending))
    try:
        layout, masters, sites, keepout = read_inputs(args)
    except DefError as error:
        judge("read", False, str(error))
        return judge.finish()
    judge.level = args.level or layout.design
    print(f"spares: {args.layout}, design {layout.design}, {len(layout.rows)} rows, {len(layout.spares)} spare cells")

    groups, misnamed = check_groups(layout, args.groups, judge)
    centres = check_placement(layout, masters, groups, misnamed, keepout, judge)
    check_reach(layout, masters, sites, centres, keepout, args.radius, judge)
    listed = set(re.split(r"[,\s]+", args.used.strip())) - {""}
    taken = check_connections(layout, groups, listed, args.allow_used, judge)
    check_free_reach(layout, masters, sites, centres, groups, taken, keepout, args.radius, judge)
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
