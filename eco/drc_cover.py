#!/usr/bin/env python3
"""Share of the metal change's wiring that the sign-off's DRC windows hold."""

import argparse
import glob
import re
import sys

import klayout.db as db

# The sign-off clips each window with the shapes that cross it, so a window is taken as the extent of
# its well shapes, which the rows cut to the window's own span.
WELL = (1, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dirs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--nets", required=True, help="the touched nets")
    args = parser.parse_args()

    windows = []
    for folder in args.drc_dirs:
        files = glob.glob(f"{folder}/window*.gds")
        if not files:
            sys.exit(f"drc_cover: FAIL, no windows in {folder}")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            index = layout.find_layer(*WELL)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            if region.is_empty():
                sys.exit(f"drc_cover: FAIL, no well shapes in {path}")
            box = region.bbox()
            windows.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        print(f"drc_cover: {len(files)} windows in {folder}")

    # Take every point of the touched nets' wiring
    touched = {line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith("#")}
    text = open(args.def_file).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    points = []
    for found in re.finditer(r"\n    - (\S+) (.*?);\n", nets, re.S):
        if re.sub(r"\\(.)", r"\1", found.group(1)) in touched:
            points.extend((int(x) / 1000, int(y) / 1000) for x, y in re.findall(r"\( (\d+) (\d+)", found.group(2)))
    if not points:
        sys.exit("drc_cover: FAIL, no wiring of the touched nets")

    outside = [(x, y) for x, y in points if not any(a <= x <= c and b <= y <= d for a, b, c, d in windows)]
    print(f"drc_cover: {len(points) - len(outside)} of {len(points)} wiring points of the touched nets lie in a checked window")
    cells = sorted({(int(x // 10) * 10, int(y // 10) * 10) for x, y in outside})
    if cells:
        print("drc_cover: outside, by 10 um cell: " + ", ".join(f"({x}, {y})" for x, y in cells))


if __name__ == "__main__":
    main()
