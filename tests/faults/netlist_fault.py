#!/usr/bin/env python3
"""Plant one fault in a gate-level netlist, in place, for the sign-off's fault runs."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PART = re.compile(r"\\\S+ |[^\s,{}]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
# Output pins of the kit's cells
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    """A name without its escape and closing space"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def pattern(text):
    """A name pattern in which only * is special, since names hold brackets"""
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"\Z")


class Instance:
    def __init__(self, match):
        self.cell = match.group(1)
        self.name = plain(match.group(2))
        self.spelled_name = match.group(2)
        self.start = match.start(1)
        self.end = match.end()
        # pin: (net, start and end of the net's text)
        self.pins = {}
        self.spelling = {}
        offset = match.start(3)
        for pin in PIN.finditer(match.group(3)):
            text = pin.group(2)
            if not text.lstrip().startswith("{"):
                self.add(pin.group(1), text, offset + pin.start(2))
                continue
            # A bus pin of a block takes a list of nets, its highest bit first
            parts = list(PART.finditer(text))
            for index, part in enumerate(parts):
                self.add(f"{pin.group(1)}[{len(parts) - 1 - index}]", part.group(), offset + pin.start(2) + part.start())

    def add(self, pin, text, start):
        net = plain(text)
        self.pins[pin] = (net, start, start + len(text))
        self.spelling[net] = text


class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.text = self.path.read_text()
        self.instances = [Instance(m) for m in INSTANCE.finditer(self.text) if m.group(1) not in KEYWORDS]
        self.spelling = {}
        self.drivers = {}
        for inst in self.instances:
            self.spelling.update(inst.spelling)
            for pin, (net, _, _) in inst.pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = inst
        self.edits = []

    def spell(self, net):
        """A net as the netlist writes it"""
        if net not in self.spelling and not re.fullmatch(r"\d+'b[01]", net):
            sys.exit(f"netlist_fault: no net {net} in {self.path}")
        return self.spelling.get(net, net)

    def find(self, name):
        wanted = pattern(name)
        found = [inst for inst in self.instances if wanted.match(inst.name)]
        if len(found) != 1:
            sys.exit(f"netlist_fault: {len(found)} instances match {name} in {self.path}")
        return found[0]

    def driver(self, net):
        if net not in self.drivers:
            sys.exit(f"netlist_fault: no driver of {net} in {self.path}")
        return self.drivers[net]

    def connect(self, inst, pin, net, spelling=None):
        _, start, end = inst.pins[pin]
        self.edits.append((start, end, spelling or self.spell(net)))
        print(f"netlist_fault: {inst.name} pin {pin} from {inst.pins[pin][0]} to {net}")

    def write(self):
        if not self.edits:
            sys.exit(f"netlist_fault: nothing changed in {self.path}")
        pieces = []
        done = 0
        for start, end, new in sorted(self.edits, key=lambda edit: edit[0]):
            pieces += [self.text[done:start], new]
            done = end
        pieces.append(self.text[done:])
        self.path.write_text("".join(pieces))


def tie(netlist, args):
    netlist.connect(netlist.find(args.instance), args.pin, f"1'b{args.value}")


def connect(netlist, args):
    inst = netlist.find(args.instance)
    source = netlist.find(args.source)
    if args.pin not in inst.pins or args.source_pin not in source.pins:
        sys.exit(f"netlist_fault: no pin {args.pin} on {inst.name} or no pin {args.source_pin} on {source.name}")
    netlist.connect(inst, args.pin, source.pins[args.source_pin][0])


def tie_driver(netlist, args):
    inst = netlist.driver(args.net)
    cell, pin = ("TIEHIx1_ASAP7_75t_R", "H") if args.value == "1" else ("TIELOx1_ASAP7_75t_R", "L")
    netlist.edits.append((inst.start, inst.end, f"{cell} {inst.spelled_name.strip()} (.{pin}({netlist.spell(args.net)}));"))
    print(f"netlist_fault: {inst.name} ({inst.cell}) replaced by {cell} on {args.net}")


def drop_reset(netlist, args):
    # The flop takes its own value while the reset pin is low, so it stays unknown
    # through reset as a register without a reset term would.
    inst = netlist.find(args.instance)
    data = netlist.spell(inst.pins["D"][0])
    state = f"~{netlist.spell(inst.pins['QN'][0])}" if "QN" in inst.pins else netlist.spell(inst.pins["Q"][0])
    held = "fault_held_data"
    netlist.edits.append((inst.start, inst.start,
                          f"wire {held};\n assign {held} = {netlist.spell(args.reset)} ? {data} : {state};\n "))
    netlist.connect(inst, "D", held, held)


def swap_driver(netlist, args):
    # With a depth above 1 the drivers further back are found through each cell's pin A,
    # so that no layout net name is needed
    net = args.net
    for _ in range(args.depth):
        inst = netlist.driver(net)
        netlist.edits.append((inst.start, inst.start + len(inst.cell), args.cell))
        print(f"netlist_fault: {inst.name}, the driver of {net}, from {inst.cell} to {args.cell}")
        if "A" not in inst.pins:
            sys.exit(f"netlist_fault: {inst.name} ({inst.cell}) has no pin A to follow")
        net = inst.pins["A"][0]


def bypass(netlist, args):
    # Each block pin moves back over every matching buffer in front of it, so a chain
    # of them goes as a whole.
    wanted = pattern(args.buffers)
    removed = set()
    for inst in netlist.instances:
        if inst.cell != args.block:
            continue
        for pin, (net, _, _) in inst.pins.items():
            source = net
            while True:
                buffer = netlist.drivers.get(source)
                if buffer is None or not wanted.match(buffer.name) or set(buffer.pins) != {"A", "Y"}:
                    break
                removed.add(buffer.name)
                source = buffer.pins["A"][0]
            if source != net:
                netlist.connect(inst, pin, source)
    print(f"netlist_fault: {len(removed)} buffers matching {args.buffers} bypassed in front of {args.block} pins")


def flavour(netlist, args):
    old = f"_ASAP7_75t_{args.old}"
    new = f"_ASAP7_75t_{args.new}"
    count = 0
    for inst in netlist.instances:
        if inst.cell.endswith(old):
            netlist.edits.append((inst.start, inst.start + len(inst.cell), inst.cell[:-len(old)] + new))
            count += 1
    print(f"netlist_fault: {count} cells from {old} to {new}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("tie", help="connect a pin of an instance to a constant")
    command.add_argument("instance", help="name, where * matches anything")
    command.add_argument("pin")
    command.add_argument("value", choices=["0", "1"])
    command.set_defaults(run=tie)

    command = commands.add_parser("connect", help="connect a pin of an instance to the net on a pin of another")
    command.add_argument("instance", help="name, where * matches anything")
    command.add_argument("pin")
    command.add_argument("source", help="name, where * matches anything")
    command.add_argument("source_pin")
    command.set_defaults(run=connect)

    command = commands.add_parser("tie-driver", help="replace the driver of a net by a tie cell")
    command.add_argument("net")
    command.add_argument("value", choices=["0", "1"])
    command.set_defaults(run=tie_driver)

    command = commands.add_parser("drop-reset", help="keep a flop unknown through reset")
    command.add_argument("instance", help="name, where * matches anything")
    command.add_argument("reset", help="active-low reset net")
    command.set_defaults(run=drop_reset)

    command = commands.add_parser("swap-driver", help="give the driver of a net another cell")
    command.add_argument("net")
    command.add_argument("cell")
    command.add_argument("--depth", type=int, default=1, help="drivers to swap, back from the net")
    command.set_defaults(run=swap_driver)

    command = commands.add_parser("bypass", help="take buffers out in front of the pins of a block")
    command.add_argument("buffers", help="buffer names, where * matches anything")
    command.add_argument("block", help="cell of the block")
    command.set_defaults(run=bypass)

    command = commands.add_parser("flavour", help="rename every cell of one threshold flavour")
    command.add_argument("old", choices=["L", "R", "SL"])
    command.add_argument("new", choices=["L", "R", "SL"])
    command.set_defaults(run=flavour)

    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    args.run(netlist, args)
    netlist.write()


if __name__ == "__main__":
    main()
