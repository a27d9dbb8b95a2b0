#!/usr/bin/env python3
"""A functional ECO of the partition against the top's GDS: every cell of the top's
layout, its own shapes and its placements of other cells, must equal the base release's,
except the cells that the partition's layout brings. Stands in for sign-off's frozen
check of a top whose own layout the ECO leaves unchanged."""

import argparse
import sys

import klayout.db as kdb


def cell_state(layout, cell):
    """The cell's own shapes on each layer, and its placements, as comparable sets"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        # Own shapes only: the recursive iterator is cut at depth 0
        iterator = cell.begin_shapes_rec(index)
        iterator.max_depth = 0
        region = kdb.Region(iterator)
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(kdb.Shapes.STexts))
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    placements = sorted(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
         str(inst.a), str(inst.b))
        for inst in cell.each_inst())
    return shapes, placements


def same_shapes(a, b):
    if set(a) != set(b):
        return False
    for key in a:
        region_a, texts_a = a[key]
        region_b, texts_b = b[key]
        if texts_a != texts_b or not (region_a ^ region_b).is_empty():
            return False
    return True


def below(layout, names):
    """Every cell under the named cells, the named ones included"""
    found = set()
    for cell in layout.each_cell():
        if cell.name in names:
            found.add(cell.name)
            for index in cell.called_cells():
                found.add(layout.cell(index).name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base release's top GDS")
    parser.add_argument("eco", help="the ECO's top GDS")
    parser.add_argument("--changed", action="append", default=[],
                        help="a cell that the ECO may change, with the cells under it")
    args = parser.parse_args()

    base = kdb.Layout()
    base.read(args.base)
    eco = kdb.Layout()
    eco.read(args.eco)
    if base.top_cell() is None or eco.top_cell() is None:
        print("FAIL top_frozen: a layout has no single top cell")
        return 1
    if base.top_cell().name != eco.top_cell().name:
        print(f"FAIL top_frozen: top cells {base.top_cell().name} and {eco.top_cell().name}")
        return 1
    if abs(base.dbu - eco.dbu) > 1e-12:
        print(f"FAIL top_frozen: database units {base.dbu} and {eco.dbu}")
        return 1
    for name in args.changed:
        if eco.cell_by_name(name) is None:
            print(f"FAIL top_frozen: the ECO's layout has no cell {name}")
            return 1
    # A cell counts as the partition's only where it lies under a changed cell in both
    # layouts and under nothing else of the top
    free = below(base, args.changed) | below(eco, args.changed)
    top = eco.top_cell().name
    for layout in (base, eco):
        for cell in layout.each_cell():
            if cell.name in free and cell.name not in args.changed:
                callers = {layout.cell(index).name for index in cell.caller_cells()}
                if callers - free:
                    free.discard(cell.name)

    failures = []
    compared = 0
    names = {cell.name for cell in base.each_cell()} | {cell.name for cell in eco.each_cell()}
    for name in sorted(names - free):
        cell_a = base.cell(name)
        cell_b = eco.cell(name)
        if cell_a is None or cell_b is None:
            failures.append(f"{name} is only in the {'ECO' if cell_a is None else 'base'} layout")
            continue
        shapes_a, placements_a = cell_state(base, cell_a)
        shapes_b, placements_b = cell_state(eco, cell_b)
        compared += 1
        if placements_a != placements_b:
            failures.append(f"{name}: placements differ ({len(placements_a)} and {len(placements_b)})")
        if not same_shapes(shapes_a, shapes_b):
            layers = sorted(set(shapes_a) ^ set(shapes_b)) or sorted(
                key for key in shapes_a if key in shapes_b and
                (shapes_a[key][1] != shapes_b[key][1] or
                 not (shapes_a[key][0] ^ shapes_b[key][0]).is_empty()))
            failures.append(f"{name}: own shapes differ on layers {layers[:6]}")
    if top in free or compared == 0:
        print(f"FAIL top_frozen: the top cell {top} is not compared")
        return 1
    for failure in failures[:20]:
        print(f"  {failure}")
    differing = {failure.split(":")[0].split(" ")[0] for failure in failures}
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} top_frozen: {compared} cells compared, {len(differing)} differ; "
          f"left out as the ECO's: {', '.join(sorted(args.changed))} and "
          f"{len(free) - len(args.changed)} cells only under them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
