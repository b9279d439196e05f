#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of the same block."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+?)</name>", open(path).read()):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for names")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names that may differ, such as M1 V1")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"mask_diff: FAIL, no cell {args.top} in {path}")
        layouts.append((layout, top))
    print(f"mask_diff: {args.before} against {args.after}")

    # Compare the placed cells, then each layer of the wiring: the top cell's own shapes and its vias
    # The GDS places each via as a cell of its own, named after the via.
    def is_via(layout, inst):
        return re.match(r"(?i)^via", layout.cell(inst.cell_index).name) is not None

    placed = []
    for layout, top in layouts:
        placed.append(Counter((layout.cell(inst.cell_index).name, str(inst.trans))
                              for inst in top.each_inst() if not is_via(layout, inst)))
    failed = 0
    if placed[0] != placed[1]:
        print(f"mask_diff: FAIL, {sum((placed[0] - placed[1]).values())} cell placements differ")
        failed += 1
    else:
        print(f"mask_diff: {sum(placed[0].values())} placed cells are the same")

    keys = set()
    for layout, _ in layouts:
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    changed = []
    for key in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                continue
            wiring = top.begin_shapes_rec(index)
            wiring.unselect_all_cells()
            wiring.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                      if re.match(r"(?i)^via", cell.name)])
            regions.append(db.Region(wiring))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        if difference.is_empty():
            continue
        area = difference.area() * layouts[0][0].dbu ** 2
        changed.append(name.split()[0])
        print(f"mask_diff: {name} ({key[0]}/{key[1]}) differs, {difference.count()} shapes, {area:.3f} um2")
    unchanged = sorted({names.get(key, f"{key[0]}/{key[1]}").split()[0] for key in keys} - set(changed))
    print(f"mask_diff: unchanged layers: {' '.join(unchanged)}")
    print(f"mask_diff: changed layers: {' '.join(sorted(set(changed))) or 'none'}")
    barred = sorted(set(changed) - set(args.allow))
    if args.allow is not None and barred:
        print(f"mask_diff: FAIL, layers changed beyond {' '.join(args.allow) or 'none'}: {' '.join(barred)}")
        failed += 1
    if failed:
        sys.exit(1)
    print("mask_diff: PASS")


if __name__ == "__main__":
    main()
