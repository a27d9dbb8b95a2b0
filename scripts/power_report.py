#!/usr/bin/env python3
"""Power by group, SRAM access rates, clock gates, area by module and kind, and register-enable activity of a build's levels."""

import argparse
import collections
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
LEVELS = ["orf_part", "elko_orf"]
STAGES = ["repair", "final"]
TOLERANCE_MW = 0.1

# Synthesis names a register after its type, such as name$_SDFFE_PP0P_
REGISTER_TYPE = re.compile(r"\$_([A-Z]+)_[A-Z0-9]*_?$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReportError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# Library views

def read_lef(path, cells, sites=None):
    macro = pin = site = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and macro is None and sites is not None:
            site = words[1]
        elif site and words[0] == "SIZE":
            try:
                sites[site] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed SIZE line")
        elif site and words[0] == "END":
            site = None
        if site:
            continue
        if words[0] == "MACRO":
            macro = {"class": None, "size": None, "pins": {}}
            cells[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed SIZE line")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None


def library(build, masters, sites):
    cells = {}
    for name in CELL_LEFS:
        read_lef(PLATFORM / "lef" / name, cells, sites)
    for master in sorted(masters - cells.keys()):
        own = pathlib.Path(build) / master / "views" / f"{master}.lef"
        read_lef(own if own.is_file() else PLATFORM / "lef" / f"{master}.lef", cells)
    for master in masters:
        if master not in cells or cells[master]["size"] is None:
            raise ReportError(f"no LEF view with a SIZE for {master}")
    return cells


# Layout

def read_def(path):
    components, ports, nets, clocks = {}, {}, {}, set()
    section = None
    net = None
    connecting = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if stripped.startswith("END ") and stripped[4:] in ("COMPONENTS", "PINS", "NETS"):
                section = None
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise ReportError(f"{path}:{number}: unparsed component line")
                components[unescape(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                ports[unescape(words[1])] = None
                net = unescape(words[1])
                if "DIRECTION" in words:
                    ports[net] = words[words.index("DIRECTION") + 1]
            elif section == "PINS" and "DIRECTION" in words and net in ports:
                ports[net] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    connecting = True
                    text = stripped[1:].split(None, 1)[1] if len(words) > 2 else ""
                elif connecting:
                    text = stripped
                else:
                    continue
                if "USE CLOCK" in text:
                    clocks.add(net)
                if "+" in text.split() or ";" in text:
                    text = re.split(r"(?:^|\s)[+;]", text)[0]
                    connecting = False
                for instance, pin in DEF_CONNECTION.findall(text):
                    nets[net].append((unescape(instance), unescape(pin)))
    for section in ("COMPONENTS", "NETS"):
        if not (components if section == "COMPONENTS" else nets):
            raise ReportError(f"{path}: no {section} section")
    return components, ports, nets, clocks


def row_box(path, sites):
    """Bounding box of the DEF's rows in um2, which is the core"""
    units = None
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                try:
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    height = sites[words[2]][1]
                except (IndexError, ValueError, KeyError):
                    raise ReportError(f"{path}:{number}: unparsed ROW line")
                low_x, low_y = min(low_x, x), min(low_y, y)
                high_x, high_y = max(high_x, x + count * step), max(high_y, y + height * units)
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or low_x == math.inf:
        raise ReportError(f"{path}: no UNITS or no ROW lines")
    return (high_x - low_x) * (high_y - low_y) / units ** 2


class Layout:
    """One stage's cells and their connections, with pin directions from LEF"""

    def __init__(self, components, ports, nets, clocks, cells):
        self.marked_clocks = clocks
        self.components = components
        self.cells = cells
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in components:
                    raise ReportError(f"net {net} names an unknown instance {instance}")
                self.pins[instance][pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.cells[self.components[instance]]

    def direction(self, instance, pin):
        found = self.master(instance)["pins"].get(pin)
        if found is None:
            raise ReportError(f"{self.components[instance]} has no pin {pin}")
        return found["direction"]

    def area(self, instance):
        width, height = self.master(instance)["size"]
        return width * height

    def inputs(self, instance):
        return {pin: net for pin, net in self.pins[instance].items() if self.direction(instance, pin) != "OUTPUT"}

    def outputs(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.direction(instance, pin) == "OUTPUT"]


def base(master):
    return master.split("_ASAP7")[0]


def is_buffer(master):
    return base(master).startswith(("BUF", "HB"))


def is_inverter(master):
    return base(master).startswith(("INV", "CKINV"))


def is_physical(master):
    return base(master).startswith(("TAPCELL", "FILLER", "DECAP"))


def is_clock_gate(master):
    return base(master).startswith("ICG")


def clock_pins(layout, instance):
    master = layout.master(instance)
    if master["class"] == "BLOCK":
        # Macro views mark no pin as a clock, and every one of ours names it clk
        return [pin for pin in layout.pins[instance] if pin == "clk"]
    return [pin for pin in layout.pins[instance] if master["pins"].get(pin, {}).get("use") == "CLOCK"]


def clock_network(layout):
    """Cells that drive a net leading to a clock pin, traced back from the sinks"""
    network = set()
    todo = [net for instance in layout.components for pin, net in layout.pins[instance].items()
            if pin in clock_pins(layout, instance) and not is_clock_gate(layout.components[instance])]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        instance = driver[0]
        master = layout.components[instance]
        network.add(instance)
        if is_clock_gate(master):
            todo.extend(layout.pins[instance][pin] for pin in clock_pins(layout, instance))
        elif is_buffer(master) or is_inverter(master):
            todo.extend(layout.inputs(instance).values())
    return network, seen


def registers(layout):
    return {instance for instance in layout.components
            if clock_pins(layout, instance) and layout.master(instance)["class"] != "BLOCK"
            and not is_clock_gate(layout.components[instance])}


def has_enable(name):
    found = REGISTER_TYPE.search(name)
    if not found:
        return None
    return found.group(1).endswith("E")


# Clock gates

def behind_gate(layout, gate):
    """Clock sinks that the gate's GCLK reaches through buffers and inverters, and any
    other pins it reaches"""
    sinks, strays = [], []
    todo = [layout.pins[gate]["GCLK"]] if "GCLK" in layout.pins[gate] else []
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.loads[net]:
            master = layout.components[instance]
            if is_buffer(master) or is_inverter(master):
                todo.extend(layout.outputs(instance))
            elif pin in clock_pins(layout, instance):
                sinks.append(instance)
            else:
                strays.append((instance, pin))
    return sinks, strays


def gate_kinds(layout):
    """{gate: (kind, sinks)}, the kind by what the gated clock reaches"""
    gates = {}
    for instance, master in layout.components.items():
        if not is_clock_gate(master):
            continue
        sinks, strays = behind_gate(layout, instance)
        if strays:
            raise ReportError(f"clock gate {instance} drives {strays[0][0]}.{strays[0][1]}, which is not a clock pin")
        macros = [layout.components[sink] for sink in sinks if layout.master(sink)["class"] == "BLOCK"]
        if any(master.startswith("fakeram") for master in macros):
            kind = "SRAM"
        elif macros:
            kind = "partition"
        elif sinks:
            kind = "register"
        else:
            kind = "unloaded"
        gates[instance] = (kind, sinks)
    return gates


# Hold multiplexers

def through_buffers(layout, net):
    """The net and every net that buffers copy it to"""
    copies = {net}
    todo = [net]
    while todo:
        for instance, _ in layout.loads[todo.pop()]:
            if is_buffer(layout.components[instance]):
                for out in layout.outputs(instance):
                    if out not in copies:
                        copies.add(out)
                        todo.append(out)
    return copies


def mux_groups(master):
    """How an AND-OR cell groups its inputs: AND terms or OR terms, by pin letter or all in one"""
    name = base(master)
    if name.startswith(("AO", "AOI")):
        return "and"
    if name.startswith(("OA", "OAI")):
        return "or"
    if name.startswith(("AND", "NAND")):
        return "and-all"
    if name.startswith(("OR", "NOR")):
        return "or-all"
    return None


def hold_muxes(layout, flops):
    """{flop: (mux, select pins, level at which the select holds)} for every flop whose D
    is driven, through buffers alone, by a cell that reads the flop's own output directly
    or through one inverter (buffers allowed on either side)"""
    found = {}
    for flop in flops:
        pins = layout.pins[flop]
        if "D" not in pins:
            continue
        driver = layout.driver.get(pins["D"])
        while driver and driver[0] != "PIN" and is_buffer(layout.components[driver[0]]):
            driver = layout.driver.get(next(iter(layout.inputs(driver[0]).values())))
        if not driver or driver[0] == "PIN" or driver[0] in flops:
            continue
        mux = driver[0]
        own = set()
        for out in layout.outputs(flop):
            copies = through_buffers(layout, out)
            own |= copies
            for net in copies:
                for instance, _ in layout.loads[net]:
                    if is_inverter(layout.components[instance]):
                        for inverted in layout.outputs(instance):
                            own |= through_buffers(layout, inverted)
        inputs = layout.inputs(mux)
        feedback = [pin for pin, net in inputs.items() if net in own]
        if not feedback:
            continue
        form = mux_groups(layout.components[mux])
        if form is None:
            found[flop] = (mux, None, None)
            continue
        if form.endswith("-all"):
            group = set(inputs)
        else:
            letters = {pin[0] for pin in feedback}
            group = {pin for pin in inputs if pin[0] in letters}
        selects = sorted(pin for pin in group if pin not in feedback)
        found[flop] = (mux, selects, 1 if form.startswith("and") else 0)
    return found


# Module of each cell

def first_level(name):
    return re.split(r"\.", name, 1)[0] if "." in name else None


def modules(layout, synthesized, clock_cells, macros):
    """First level of hierarchy by name, else that of the nearest named cell downstream,
    else upstream. Clock pins are not followed, so the tree stays apart."""
    module = {}
    for instance in layout.components:
        if instance in clock_cells:
            module[instance] = "clock tree"
        elif instance in macros:
            module[instance] = f"{macros[instance][:-1]} inputs"
        elif first_level(instance):
            module[instance] = first_level(instance)
        elif instance in synthesized and not instance.startswith("_"):
            module[instance] = "top level"
    queue = collections.deque(sorted(i for i in module if module[i] not in ("clock tree",)))
    while queue:
        instance = queue.popleft()
        clocks = set(clock_pins(layout, instance))
        for pin, net in layout.inputs(instance).items():
            if pin in clocks:
                continue
            driver = layout.driver.get(net)
            if driver and driver[0] != "PIN" and driver[0] not in module:
                module[driver[0]] = module[instance]
                queue.append(driver[0])
    queue = collections.deque(sorted(i for i in module if module[i] != "clock tree"))
    while queue:
        instance = queue.popleft()
        for net in layout.outputs(instance):
            for load, _ in layout.loads[net]:
                if load not in module:
                    module[load] = module[instance]
                    queue.append(load)
    for instance in layout.components:
        module.setdefault(instance, "top level")
    for instance in macros:
        module[instance] = macros[instance]
    return module


def module_order(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    special = {"top level": 2, "SRAM inputs": 3, "partition inputs": 3, "clock tree": 4, "SRAMs": 5,
               "partitions": 5, "physical": 6}
    if name in special:
        return (special[name], name, 0)
    return (1, found.group(1), int(found.group(2))) if found else (1, name, 0)


# Sign-off inputs

def read_power(path):
    table = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                table[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line")
    if not table:
        raise ReportError(f"{path}: no instances")
    return table


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            try:
                activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except (AttributeError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed line")
    if not activity:
        raise ReportError(f"{path}: no activity")
    return activity


def config_text(name, revision):
    if revision is None:
        return need(ROOT / name).read_text()
    shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{name}"], capture_output=True, text=True)
    if shown.returncode:
        raise ReportError(f"no {name} at {revision}: {shown.stderr.strip()}")
    return shown.stdout


def counted_macros(level, revision=None):
    """power.macro_mw of a level's sign-off configuration and the file it includes"""
    counted = {}
    config = tomllib.loads(config_text(f"signoff/{level}.toml", revision))
    if "include" in config:
        included = tomllib.loads(config_text(config["include"], revision))
        counted.update(included.get("power", {}).get("macro_mw", {}))
    counted.update(config.get("power", {}).get("macro_mw", {}))
    return counted


def synthesized_names(path):
    names = {unescape(name) for master, name in VERILOG_INSTANCE.findall(need(path).read_text())
             if master not in ("module", "input", "output", "inout", "wire")}
    if not names:
        raise ReportError(f"{path}: no instances")
    return names


# Tables

def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{value:.2f}"


def um2(value):
    return f"{value:,.1f}"


def percent(value):
    return f"{100 * value:.1f}"


# One level

class Level:
    def __init__(self, build, level, signoff=None, revision=None):
        self.name = level
        build = pathlib.Path(build)
        signoff = pathlib.Path(signoff) if signoff else build / "signoff" / level
        report = json.loads(need(signoff / "report.json").read_text())
        try:
            self.figures = report["figures"]
            for key in ("power_mw", "leakage_power_mw", "workload_ns"):
                float(self.figures[key])
            for key in ("core_area_um2", "utilisation_pct"):
                if key in self.figures:
                    float(self.figures[key])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{signoff / 'report.json'}: a figure is missing")
        self.power = read_power(signoff / "power" / "instances.tsv")
        self.activity = read_activity(signoff / "activity" / "activity.tcl")
        self.counted = counted_macros(level, revision)
        self.synthesized = synthesized_names(build / level / "synth.v")
        self.stages = {}
        for stage in STAGES:
            self.stages[stage] = read_def(build / level / f"{stage}.def")
        masters = {master for stage in self.stages.values() for master in stage[0].values()}
        sites = {}
        self.cells = library(build, masters, sites)
        if "core_area_um2" in self.figures:
            self.core = float(self.figures["core_area_um2"])
            self.core_source = "core_area_um2 of report.json"
        else:
            self.core = row_box(build / level / "final.def", sites)
            self.core_source = "the bounding box of the rows in final.def, because report.json gives no core_area_um2"
        self.layouts = {stage: Layout(*parts, self.cells) for stage, parts in self.stages.items()}
        self.repaired = set(self.stages["repair"][0])
        self.known_kinds = {}
        self.gates = gate_kinds(self.layouts["final"])

    def gated(self):
        return any(kind in ("SRAM", "register") for kind, _ in self.gates.values())

    def kinds(self, stage):
        if stage not in self.known_kinds:
            self.known_kinds[stage] = self.find_kinds(stage)
        return self.known_kinds[stage]

    def find_kinds(self, stage):
        layout = self.layouts[stage]
        clock_cells, _ = clock_network(layout)
        flops = registers(layout)
        muxes = hold_muxes(layout, flops)
        mux_cells = {mux for mux, selects, _ in muxes.values() if selects is not None}
        kind = {}
        macros = {}
        for instance, master in layout.components.items():
            cell = self.cells[master]
            if cell["class"] == "BLOCK":
                kind[instance] = "SRAM" if master.startswith("fakeram") else "partition"
                macros[instance] = "SRAMs" if master.startswith("fakeram") else "partitions"
            elif base(master).startswith("TAPCELL"):
                kind[instance] = "tap"
            elif is_physical(master):
                kind[instance] = "fill"
            elif instance in clock_cells:
                kind[instance] = "clock gate" if is_clock_gate(master) else "clock tree"
            elif is_clock_gate(master):
                kind[instance] = "clock gate"
            elif instance in flops:
                kind[instance] = "flip-flop"
            elif instance in mux_cells:
                kind[instance] = "hold mux"
            elif instance not in self.synthesized and (is_buffer(master) or is_inverter(master)):
                kind[instance] = "repair buffer" if instance in self.repaired else "late buffer"
            elif instance not in self.synthesized:
                kind[instance] = "restructured"
            else:
                kind[instance] = "logic"
        module = modules(layout, self.synthesized, clock_cells, macros)
        for instance in layout.components:
            if kind[instance] in ("tap", "fill"):
                module[instance] = "physical"
        return kind, module, flops, muxes

    # Power

    def power_groups(self):
        layout = self.layouts["final"]
        for instance, (master, *_) in self.power.items():
            if layout.components.get(instance) != master:
                raise ReportError(f"{self.name}: {instance} ({master}) of the power table is not in final.def")
        missing = [instance for instance, master in layout.components.items()
                   if instance not in self.power and not is_physical(master)]
        if missing:
            raise ReportError(f"{self.name}: {len(missing)} cells of final.def have no power, {missing[0]} among them")
        kind, _, _, _ = self.kinds("final")
        self.clock_split = collections.Counter()
        for instance, what in kind.items():
            if what in ("clock tree", "clock gate"):
                self.clock_split[what] += self.power[instance][4]
                self.clock_split[f"{what} cells"] += 1
        names = {
            "clock tree": "clock network", "clock gate": "clock network",
            "flip-flop": "registers (flip-flops)",
            "hold mux": "combinational logic from synthesis", "logic": "combinational logic from synthesis",
            "restructured": "logic restructured by repair",
            "repair buffer": "buffers and inverters added in layout", "late buffer": "buffers and inverters added in layout",
            "tap": "taps and fill", "fill": "taps and fill",
        }
        groups = collections.OrderedDict()
        sram_types = collections.Counter()
        for instance, (master, internal, switching, leakage, total) in sorted(self.power.items()):
            what = kind[instance]
            if what == "SRAM":
                group = f"SRAM {master}"
                sram_types[master] += 1
            elif what == "partition":
                group = f"partition {master} (Liberty)"
            else:
                group = names[what]
            entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            entry[3] += total
        counted = []
        for master, figure in sorted(self.counted.items()):
            count = sum(1 for m, *_ in self.power.values() if m == master)
            if count:
                label = f"partitions as counted ({count} x {figure} mW)" if master not in sram_types \
                    else f"IR allowance on {master} ({count} x {figure} mW)"
                counted.append((label, count, count * figure))
        return groups, counted, sram_types

    def power_text(self):
        groups, counted, sram_types = self.power_groups()
        order = [g for g in groups if g.startswith("SRAM")] + [g for g in (
            "clock network", "registers (flip-flops)", "combinational logic from synthesis",
            "logic restructured by repair", "buffers and inverters added in layout", "taps and fill") if g in groups] + \
            [g for g in groups if g.startswith("partition")]
        if set(order) != set(groups):
            raise ReportError(f"{self.name}: unplaced power group")
        total = sum(entry[3] for entry in groups.values()) + sum(figure for _, _, figure in counted)
        rows = []
        for group in order:
            cells, dynamic, leakage, power = groups[group]
            label = group
            if group.startswith("SRAM"):
                label = f"{group} ({mw(power / cells)} mW each)"
            rows.append([label, f"{cells:,}", mw(dynamic), mw(leakage), mw(power), percent(power / total)])
        for label, count, figure in counted:
            rows.append([label, f"{count:,}", mw(figure), "", mw(figure), percent(figure / total)])
        leakage = sum(entry[2] for entry in groups.values())
        sram_leakage = sum(entry[2] for group, entry in groups.items() if group.startswith("SRAM"))
        rows.append(["total", "", mw(total - leakage), mw(leakage), mw(total), "100.0"])
        reported = float(self.figures["power_mw"])
        text = table(["group", "cells", "dynamic (mW)", "leakage (mW)", "total (mW)", "share (%)"], rows)
        text += (f"\nLeakage is {mw(leakage)} mW, of which the SRAMs take {mw(sram_leakage)} mW. "
                 f"Check: the groups add up to {total:.3f} mW against power_mw {reported:.3f} mW in "
                 f"report.json, a difference of {total - reported:+.3f} mW "
                 f"({'within' if abs(total - reported) <= TOLERANCE_MW else 'OUTSIDE'} {TOLERANCE_MW} mW).\n")
        figures = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                   ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                   ("leakage", "leakage_power_mw")]
        if self.gated():
            split = self.clock_split
            text += (f"\nThe clock network holds the {split['clock gate cells']:,} clock gates ({mw(split['clock gate'])} mW) "
                     f"and {split['clock tree cells']:,} clock-tree buffers and inverters ({mw(split['clock tree'])} mW).\n")
        text += "\nThe power run's own groups, for reference: " + ", ".join(
            f"{label} {mw(float(self.figures.get(key, math.nan)))}" for label, key in figures) + " mW.\n"
        return text, abs(total - reported) <= TOLERANCE_MW

    # SRAM access

    def cycles(self):
        if "clk" not in self.activity:
            raise ReportError(f"{self.name}: no activity on clk")
        transitions = self.activity["clk"][0] * float(self.figures["workload_ns"]) * 1e-9
        return transitions / 2

    def sram_text(self):
        cycles = self.cycles()
        layout = self.layouts["final"]
        rows = []
        for instance in sorted(layout.components):
            master = layout.components[instance]
            if self.cells[master]["class"] != "BLOCK" or not master.startswith("fakeram"):
                continue
            try:
                enable_rate, enable = self.activity[f"{instance}.ce_in"]
                write_rate, write = self.activity[f"{instance}.we_in"]
            except KeyError:
                raise ReportError(f"{self.name}: no activity on the ce_in or we_in pin of {instance}")
            bursts = enable_rate * float(self.figures["workload_ns"]) * 1e-9 / 2
            rows.append([f"``{instance}``", master, percent(enable), percent(write),
                         percent(write / enable) if enable else "-",
                         f"{enable * cycles / bursts:.2f}" if bursts else "-",
                         mw(self.power[instance][4])])
            if write > enable + 1e-6:
                rows[-1][3] += " (we_in outside ce_in)"
        text = table(["SRAM", "macro", "accessed (% of cycles)", "written (% of cycles)",
                      "writes (% of accesses)", "mean run (cycles)", "power (mW)"], rows)
        text += (f"\nThe workload ran {cycles:,.0f} cycles of clk ({float(self.figures['workload_ns']):,.0f} ns). "
                 "An SRAM is accessed in a cycle when ce_in is high at the rising edge, and written when "
                 "we_in is also high.\n")
        return text

    # Clock gates

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise ReportError(f"{self.name}: no activity on {key}")
        return self.activity[key]

    def cell_power(self, instance):
        if instance not in self.power:
            raise ReportError(f"{self.name}: no power for {instance}")
        return self.power[instance][4]

    def gate_activity(self, gate):
        """Duty of ENA and SE, and the share of CLK's edges that reach GCLK"""
        clock = self.pin_activity(gate, "CLK")[0]
        passed = self.pin_activity(gate, "GCLK")[0] / clock if clock else math.nan
        return self.pin_activity(gate, "ENA")[1], self.pin_activity(gate, "SE")[1], passed

    def gate_text(self):
        _, module, flops, _ = self.kinds("final")
        labels = [("SRAM", "SRAM gates", "SRAMs"), ("register", "register gates", "flip-flops"),
                  ("partition", "partition gates", "partitions"), ("unloaded", "gates without a load", "clock pins")]
        by_kind = collections.defaultdict(collections.Counter)
        by_module = collections.defaultdict(collections.Counter)
        gate_of = {}
        most_test = 0.0
        for gate, (what, sinks) in sorted(self.gates.items()):
            enable, test, passed = self.gate_activity(gate)
            most_test = max(most_test, test)
            loads = len(sinks)
            entry = by_kind[what]
            entry["gates"] += 1
            entry["loads"] += loads
            entry["most"] = max(entry["most"], loads)
            entry["weight"] += max(loads, 1)
            entry["open"] += enable * max(loads, 1)
            entry["passed"] += passed * max(loads, 1)
            entry["power"] += self.cell_power(gate)
            if what != "register":
                continue
            for sink in sinks:
                if sink not in flops:
                    raise ReportError(f"{self.name}: register gate {gate} clocks {sink}, which is no flip-flop")
                gate_of[sink] = gate
            owner = collections.Counter(module[sink] for sink in sinks).most_common(1)[0][0]
            by_module[owner]["gates"] += 1
            by_module[owner]["gate power"] += self.cell_power(gate)

        rows = []
        for key, label, load in labels:
            entry = by_kind[key]
            if not entry["gates"]:
                continue
            rows.append([label, f"{entry['gates']:,}", f"{entry['loads']:,} {load}",
                         f"{entry['loads'] / entry['gates']:.2f} / {entry['most']}",
                         percent(entry["open"] / entry["weight"]), percent(entry["passed"] / entry["weight"]),
                         mw(entry["power"])])
        text = table(["gates", "cells", "clocking", "per gate (mean / max)", "enable open (% of cycles)",
                      "edges passed (% of CLK)", "power (mW)"], rows)

        for flop in flops:
            entry = by_module[module[flop]]
            entry["flops"] += 1
            entry["enable"] += bool(has_enable(flop))
            entry["flop power"] += self.power[flop][4] if flop in self.power else 0.0
            if flop in gate_of:
                entry["gated"] += 1
                entry["gated enable"] += bool(has_enable(flop))
                entry["open"] += self.gate_activity(gate_of[flop])[0]
        total = collections.Counter()
        rows = []
        for name in sorted(by_module, key=module_order):
            total.update(by_module[name])
            rows.append(self.gate_row(name, by_module[name]))
        rows.append(self.gate_row("total", total))
        text += "\n" + table(["module", "flip-flops", "with enable", "behind gates", "gated (%)",
                               "gate open (% of cycles)", "register gates", "gate power (mW)",
                               "flip-flop power (mW)"], rows)
        text += (f"\n{total['gated']:,} of {len(flops):,} flip-flops ({percent(total['gated'] / len(flops))}%) are "
                 f"behind {by_kind['register']['gates']:,} register gates, at most {by_kind['register']['most']} to a "
                 f"gate. Of the {total['enable']:,} flip-flops whose synthesis name marks a load enable, "
                 f"{total['gated enable']:,} are behind a gate and {total['enable'] - total['gated enable']:,} are not, "
                 f"and {total['gated'] - total['gated enable']:,} gated flip-flops have no enable by name. "
                 "The gate's enable open is the duty of its ENA pin, weighted by the flip-flops behind it, and "
                 "edges passed is GCLK's transition density over CLK's. A register gate counts under the module of "
                 f"most of its flip-flops. SE is high in at most {percent(most_test)}% of the cycles at any gate.\n")

        rows = []
        for gate, (what, sinks) in sorted(self.gates.items()):
            if what != "SRAM":
                continue
            enable, _, passed = self.gate_activity(gate)
            for sram in sinks:
                accessed = self.pin_activity(sram, "ce_in")[1]
                rows.append([f"``{sram}``", percent(enable), percent(passed), percent(accessed),
                             f"{100 * (enable - accessed):+.1f}", mw(self.cell_power(gate))])
        if rows:
            text += "\n" + table(["SRAM", "gate open (% of cycles)", "edges passed (% of CLK)",
                                   "accessed (% of cycles)", "difference (points)", "gate power (mW)"], rows)
            text += ("\nThe SRAM's access rate is the duty of its ce_in, as above, and the gate's open rate the duty "
                     "of the ENA pin of the gate that clocks it.\n")
        return text

    @staticmethod
    def gate_row(name, entry):
        shown = f"``{name}``" if name.startswith(("u_", "g_")) else name
        return [shown, f"{entry['flops']:,}", f"{entry['enable']:,}", f"{entry['gated']:,}",
                percent(entry["gated"] / entry["flops"]) if entry["flops"] else "-",
                percent(entry["open"] / entry["gated"]) if entry["gated"] else "-",
                f"{entry['gates']:,}", mw(entry["gate power"]), mw(entry["flop power"])]

    # Area

    def area_text(self, stage):
        layout = self.layouts[stage]
        kind, module, flops, muxes = self.kinds(stage)
        core = self.core
        labels = [
            ("flip-flop", "flip-flops"), ("hold mux", "hold multiplexers"),
            ("repair buffer", "buffers and inverters added by placement and repair"),
            ("late buffer", "buffers and inverters added after the clock tree"),
            ("restructured", "logic restructured by repair"),
            ("clock tree", "clock-tree buffers and inverters"), ("clock gate", "clock gates"),
            ("logic", "other logic"), ("SRAM", "SRAMs"), ("partition", "partitions"), ("tap", "taps"),
        ]
        area = collections.Counter()
        count = collections.Counter()
        for instance, what in kind.items():
            area[what] += layout.area(instance)
            count[what] += 1
        rows = []
        for key, label in labels:
            if count[key]:
                rows.append([label, f"{count[key]:,}", um2(area[key]), f"{100 * area[key] / core:.2f}"])
        used = sum(area[key] for key, _ in labels)
        rows.append(["utilization (cells, taps and macros)", "", um2(used), f"{100 * used / core:.2f}"])
        if count["fill"]:
            rows.append(["fill (not counted)", f"{count['fill']:,}", um2(area["fill"]), f"{100 * area['fill'] / core:.2f}"])
        text = table(["kind", "cells", "area (um2)", "of core (%)"], rows)
        text += f"\nThe core is {um2(core)} um2 ({self.core_source})."
        if stage == "final":
            if "utilisation_pct" in self.figures:
                text += f" The sign-off's utilisation_pct is {float(self.figures['utilisation_pct']):.2f}%."
            else:
                text += " The sign-off run gives no utilisation_pct."
            _, traced = clock_network(layout)
            traced = {net for net in traced if net in layout.driver}
            text += (f" The clock trace found {len(traced)} clock nets, {len(traced & layout.marked_clocks)} of "
                     f"them among the {len(layout.marked_clocks)} nets that the DEF marks USE CLOCK.")
        text += "\n\n"

        by_module = collections.defaultdict(collections.Counter)
        for instance, what in kind.items():
            if what == "fill":
                continue
            name = module[instance]
            by_module[name]["cells"] += 1
            by_module[name]["area"] += layout.area(instance)
            by_module[name][what] += layout.area(instance)
        rows = []
        for name in sorted(by_module, key=module_order):
            entry = by_module[name]
            rows.append([f"``{name}``" if name.startswith(("u_", "g_")) else name,
                         f"{entry['cells']:,}", um2(entry["area"]), um2(entry["flip-flop"]), um2(entry["hold mux"]),
                         um2(entry["repair buffer"] + entry["late buffer"]),
                         um2(entry["logic"] + entry["restructured"])])
        total = sum((entry for entry in by_module.values()), collections.Counter())
        rows.append(["total", f"{total['cells']:,}", um2(total["area"]), um2(total["flip-flop"]), um2(total["hold mux"]),
                     um2(total["repair buffer"] + total["late buffer"]), um2(total["logic"] + total["restructured"])])
        text += table(["module", "cells", "area (um2)", "flip-flops", "hold muxes", "added buffers", "other logic"], rows)
        return text, kind, module, flops, muxes

    def enable_text(self, module, flops, muxes):
        typed = collections.Counter()
        for flop in flops:
            found = has_enable(flop)
            typed[found] += 1
        rows = []
        stats = collections.defaultdict(lambda: collections.Counter())
        for flop in flops:
            entry = stats[module[flop]]
            entry["flops"] += 1
            entry["enable"] += bool(has_enable(flop))
            if flop in self.power:
                entry["power"] += self.power[flop][4]
            if flop not in muxes:
                continue
            if not has_enable(flop):
                entry["feedback without enable"] += 1
                continue
            mux, selects, level = muxes[flop]
            if selects is None:
                entry["other feedback"] += 1
                continue
            entry["muxes"] += 1
            if not selects:
                entry["no select"] += 1
                continue
            hold = 1.0
            for pin in selects:
                key = f"{mux}.{pin}"
                if key not in self.activity:
                    raise ReportError(f"{self.name}: no activity on {key}")
                duty = self.activity[key][1]
                hold *= duty if level == 1 else 1 - duty
            entry["joint"] += len({self.layouts['final'].pins[mux][pin] for pin in selects}) > 1
            entry["rated"] += 1
            entry["enabled"] += 1 - hold
        total = collections.Counter()
        for name in sorted(stats, key=module_order):
            entry = stats[name]
            total.update(entry)
            rows.append(self.enable_row(name, entry))
        rows.append(self.enable_row("total", total))
        other = ""
        if total["other feedback"]:
            other = f", and other logic that reads the flip-flop's own output in front of {total['other feedback']:,}"
        if total["feedback without enable"]:
            other += (f". {total['feedback without enable']:,} flip-flops without an enable by name also read their "
                      "own output in front of D and are left out")
        text = table(["module", "flip-flops", "with enable", "hold muxes found", "enable active (% of cycles)",
                      "flip-flop power (mW)"], rows)
        text += (f"\nBy their synthesis names {typed[True]:,} of {len(flops):,} flip-flops have a load enable, "
                 f"{typed[False]:,} have none and {typed[None]:,} carry no register type. "
                 f"The rule found a hold multiplexer in front of {total['muxes']:,} of those with an enable{other}. "
                 f"The enable activity is the mean over {total['rated']:,} of them, bit by bit. For "
                 f"{total['joint']:,} of them the select is more than one net, and the nets are taken as independent.\n")
        return text

    @staticmethod
    def enable_row(name, entry):
        shown = f"``{name}``" if name.startswith(("u_", "g_")) else name
        activity = percent(entry["enabled"] / entry["rated"]) if entry["rated"] else "-"
        return [shown, f"{entry['flops']:,}", f"{entry['enable']:,}", f"{entry['muxes']:,}", activity,
                mw(entry["power"])]


def report(build, levels, runs, revision):
    out = []
    passed = True
    for level in levels:
        data = Level(build, level, runs.get(level), revision)
        out.append(heading(f"``{level}``", "-"))
        power, added_up = data.power_text()
        passed &= added_up
        out.append(heading("Power at the workload by group", "~"))
        out.append(power)
        out.append(heading("SRAM access in the workload", "~"))
        out.append(data.sram_text())
        if data.gated():
            out.append(heading("Clock gates in the workload (final.def)", "~"))
            out.append(data.gate_text())
        final = None
        for stage in STAGES:
            out.append(heading(f"Area after {'placement and repair' if stage == 'repair' else 'routing'} ({stage}.def)", "~"))
            text, kind, module, flops, muxes = data.area_text(stage)
            out.append(text)
            if stage == "final":
                final = (module, flops, muxes)
        out.append(heading("Register-enable activity", "~"))
        out.append(data.enable_text(*final))
    print("\n".join(out))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="a level to report, once for each (both by default)")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off run folder of a level (default BUILD/signoff/LEVEL)")
    parser.add_argument("--config-at", metavar="REVISION",
                        help="read the sign-off configurations as committed at this revision")
    args = parser.parse_args()
    runs = {}
    for given in args.run:
        level, _, folder = given.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--run {given}: expected LEVEL=DIR with LEVEL one of {', '.join(LEVELS)}")
        runs[level] = folder
    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    try:
        passed = report(args.build, levels, runs, args.config_at)
    except (ReportError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    if not passed:
        print(f"FAIL the power groups do not add up to power_mw within {TOLERANCE_MW} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
