#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws have held."""

import argparse
import glob
import sys

import klayout.db as db

# The deck runs on square windows of the die, 22 a side, and each window's GDS holds every shape that
# crosses it. Rails, straps and the die boundary reach beyond the window along one axis, so on each axis
# a window is placed by the median centre of the layers whose extent there fits in a window and a half.
SIDE = 22


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = ([], [])
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 1.5 * pitch:
            centres[0].append(box.center().x)
        if box.height() <= 1.5 * pitch:
            centres[1].append(box.center().y)
    if not centres[0] or not centres[1]:
        return None
    x, y = (sorted(values)[len(values) // 2] for values in centres)
    return int(x // pitch), int(y // pitch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dirs", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--die", type=float, required=True, help="side of the square die, um")
    args = parser.parse_args()
    pitch = args.die / SIDE
    half = SIDE // 2

    # Place each draw's windows on the grid
    counts = {}
    for folder in args.drc_dirs:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: FAIL, no windows in {folder}")
        drawn = set()
        for path in files:
            window = window_of(path, pitch)
            if window is None:
                sys.exit(f"drc_windows: FAIL, {path} could not be placed on the grid")
            drawn.add(window)
        for window in drawn:
            counts[window] = counts.get(window, 0) + 1
        print(f"drc_windows: {folder}, {len(files)} windows")

    # Map the L, the notch being the north-east quarter
    inside = [(x, y) for x in range(SIDE) for y in range(SIDE) if x < half or y < half]
    never = [window for window in inside if window not in counts]
    print(f"drc_windows: {len(args.drc_dirs)} draws held {len(inside) - len(never)} of the {len(inside)} windows inside the L")
    print("drc_windows: map, north up, a digit is the number of draws (9 for nine or more), . never drawn")
    for y in reversed(range(SIDE)):
        row = ""
        for x in range(SIDE):
            if x >= half and y >= half:
                row += " "
            else:
                row += str(min(counts.get((x, y), 0), 9)) if (x, y) in counts else "."
        print(f"drc_windows: {y:2d} {row}")
    if never:
        names = ", ".join(f"({x},{y})" for x, y in sorted(never))
        print(f"drc_windows: never drawn, as (column, row) from the south-west: {names}")


if __name__ == "__main__":
    main()
