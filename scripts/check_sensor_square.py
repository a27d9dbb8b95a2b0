"""Sensor square of a hand-off: open in the abstract below a layer, kept out in the layout."""

import argparse
import re
import subprocess
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"


def level_settings(level):
    """Technology LEF, keep-out size and the LEFs of cells and macros, as the layout scripts
    take them from the platform and the level's setup."""
    script = "\n".join([
        "source flow/lib/platform.tcl",
        f"source flow/{level}/setup.tcl",
        "puts $tech_lef",
        "puts $keepout",
        "puts [concat [lmap vt $vt_order {cell_lef $vt}] [lmap macro $macros {macro_lef $macro}]]",
    ])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    tech, size, lefs = result.stdout.splitlines()
    return tech, [float(value) for value in size.split()], lefs.split()


def layer_stack(tech_lef):
    """Layer names of the technology, bottom up, with their types."""
    stack = []
    with open(tech_lef) as lef:
        for line in lef:
            found = re.match(r"LAYER\s+(\S+)\s*$", line)
            if found:
                stack.append([found.group(1), None])
                continue
            found = re.match(r"\s+TYPE\s+(\w+)", line)
            if found and stack and stack[-1][1] is None:
                stack[-1][1] = found.group(1)
    return stack


def read_layout(path, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    # The kit's cells name a FOREIGN cell, which would leave them without size here
    config.macro_resolution_mode = 1
    config.via_cellname_prefix = VIA_PREFIX
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def layers_by_name(layout):
    """Layer index by (base name, purpose): M4.PIN is ('M4', 'PIN'), plain routing ('M4', '')."""
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        layers[(base, purpose)] = index
    return layers


def corner_square(layout, cell, size):
    """The keep-out square at the north-east corner of the outline, in database units."""
    index = layers_by_name(layout).get(("OUTLINE", ""))
    outline = cell.bbox(index) if index is not None else db.Box()
    if outline.empty():
        raise RuntimeError(f"{cell.name} has no outline")
    width = round(size[0] / layout.dbu)
    height = round(size[1] / layout.dbu)
    return db.Box(outline.right - width, outline.top - height, outline.right, outline.top)


def region_of(shapes):
    region = db.Region()
    for shape in shapes.each():
        if shape.is_text():
            continue
        region.insert(shape.polygon)
    return region


def inside(region, square):
    """Parts of region with area inside the square: touching its edge is not overlap."""
    return (region & db.Region(square)).merged()


def describe(layout, region, limit=3):
    boxes = [box.to_dtype(layout.dbu) for box in list(region.each())[:limit]]
    return ", ".join(str(box.bbox()) for box in boxes)


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_abstract(args, stack, judge):
    layout = read_layout(args.lef, [args.tech])
    cell = layout.cell(args.macro)
    if cell is None:
        raise RuntimeError(f"no macro {args.macro} in {args.lef}")
    square = corner_square(layout, cell, args.size)
    print(f"abstract: {args.lef}, square {square.to_dtype(layout.dbu)}")
    below = below_names(stack, args.open_below)
    layers = layers_by_name(layout)

    found = []
    for (base, purpose), index in sorted(layers.items()):
        if base not in below or purpose not in ("OBS", "PIN"):
            continue
        overlap = inside(region_of(cell.shapes(index)), square)
        if not overlap.is_empty():
            found.append(f"{base}.{purpose} {describe(layout, overlap)}")
    judge("abstract_open", not found,
          f"{len(found)} layers below {args.open_below} with obstructions or pins in the square "
          + ("; ".join(found) if found else ""))

    covered = []
    for name in args.straps:
        index = layers.get((name, "OBS"))
        if index is not None and not inside(region_of(cell.shapes(index)), square).is_empty():
            covered.append(name)
    missing = [name for name in args.straps if name not in covered]
    judge("abstract_straps", not missing,
          f"obstructions over the square on {', '.join(covered) or 'no layer'}"
          + (f", none on {', '.join(missing)}" if missing else ""))

    if args.whole:
        whole_layout = read_layout(args.whole, [args.tech])
        whole_cell = whole_layout.cell(args.macro)
        whole_layers = layers_by_name(whole_layout)
        changed = []
        for key in sorted(set(layers) | set(whole_layers)):
            if key[1] == "LABEL":
                continue
            before = region_of(whole_cell.shapes(whole_layers[key])) if key in whole_layers else db.Region()
            after = region_of(cell.shapes(layers[key])) if key in layers else db.Region()
            if key[0] in below:
                before = before - db.Region(square)
            if not (before ^ after).is_empty():
                changed.append(f"{key[0]}.{key[1]}")
        judge("abstract_rest", not changed,
              f"outside the square, or above {args.open_below}, the abstract differs from "
              f"{args.whole} on {len(changed)} layers {' '.join(changed)}")


def below_names(stack, open_below):
    names = [name for name, _ in stack]
    if open_below not in names:
        raise RuntimeError(f"no layer {open_below} in the technology")
    return set(names[:names.index(open_below)])


def check_layout(path, lef_files, stack, args, judge, hardened):
    """The level's own square: a placement blockage and a blockage on every routing layer
    below open_below over it, and no cell, wire, via or pin of the level inside it."""
    layout = read_layout(path, lef_files)
    cell = layout.top_cell()
    square = corner_square(layout, cell, args.size)
    name = cell.name
    print(f"layout: {path}, {name}, square {square.to_dtype(layout.dbu)}")
    below = below_names(stack, args.open_below)
    routing = [layer for layer, kind in stack if layer in below and kind == "ROUTING"]
    layers = layers_by_name(layout)
    outline = layers[("OUTLINE", "")]
    unsized = [child.name for child in layout.each_cell()
               if child.cell_index() != cell.cell_index() and not child.name.startswith(VIA_PREFIX)
               and child.bbox(outline).empty()]
    if unsized:
        raise RuntimeError(f"{path}: no size for {' '.join(unsized[:5])}, since no LEF given has them")

    def covers(index):
        return index is not None and (db.Region(square) - region_of(cell.shapes(index))).is_empty()

    unblocked = [layer for layer in routing if not covers(layers.get((layer, "BLK")))]
    placement = covers(layers.get(("PLACEMENT_BLK", "")))
    judge(f"{name}_keepout", placement and not unblocked,
          f"placement blockage {'over' if placement else 'missing from'} the square, "
          f"routing layers below {args.open_below} without a blockage over it: "
          + (" ".join(unblocked) if unblocked else "none"))

    metal = []
    for (base, purpose), index in sorted(layers.items()):
        if base not in below or purpose in ("BLK", "LABEL"):
            continue
        overlap = inside(region_of(cell.shapes(index)), square)
        if not overlap.is_empty():
            metal.append(f"{base}{'.' + purpose if purpose else ''} {describe(layout, overlap)}")

    cells = []
    nested = []
    for inst in cell.each_overlapping_inst(square):
        child = inst.cell
        if child.name.startswith(VIA_PREFIX):
            for (base, purpose), index in layers.items():
                if base in below and not child.shapes(index).is_empty():
                    shapes = region_of(child.shapes(index)).transformed(inst.cplx_trans)
                    if not inside(shapes, square).is_empty():
                        metal.append(f"via {child.name} at {inst.dcplx_trans.disp}")
                        break
            continue
        # A cell's rails reach past its outline, so cells are judged by the outline alone
        box = child.bbox(outline).transformed(inst.trans)
        if (box & square).area() == 0:
            continue
        if child.name in hardened:
            # A hardened level may cover the square only where its own corner square lies
            # exactly on it, because its own layout is checked there.
            if inst.trans.rot == 0 and box.right == square.right and box.top == square.top:
                nested.append(child.name)
                continue
            cells.append(f"{child.name} (hardened, not on its own corner)")
            continue
        cells.append(child.name)

    judge(f"{name}_cells", not cells,
          f"{len(cells)} cells in the square {' '.join(cells[:5])}")
    judge(f"{name}_metal", not metal,
          f"{len(metal)} shapes below {args.open_below} in the square " + "; ".join(metal[:5]))
    return sorted(set(nested))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="level whose settings give the square")
    parser.add_argument("--lef", required=True, help="abstract handed off")
    parser.add_argument("--whole", help="the abstract as written, before the square was cut out")
    parser.add_argument("--def", dest="layout", required=True, help="layout of the level")
    parser.add_argument("--below", action="append", default=[], metavar="MASTER=DEF",
                        help="layout of a hardened level placed in it")
    parser.add_argument("--open-below", default="M8")
    parser.add_argument("--straps", nargs="*", default=["M8", "M9"])
    args = parser.parse_args()

    args.macro = args.level
    args.tech, args.size, cell_lefs = level_settings(args.level)
    stack = layer_stack(args.tech)
    judge = Judge()
    check_abstract(args, stack, judge)

    lef_files = [args.tech] + cell_lefs
    hardened = dict(item.split("=", 1) for item in args.below)
    nested = check_layout(args.layout, lef_files, stack, args, judge, hardened)
    for master in nested:
        _, _, cell_lefs = level_settings(master)
        check_layout(hardened[master], [args.tech] + cell_lefs, stack, args, judge, {})

    print(f"check_sensor_square: {judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
