#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws have held."""

import argparse
import glob
import re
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
    parser.add_argument("drc_dirs", nargs="*", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--earlier", help="a map that this script printed for earlier draws of the same layout")
    parser.add_argument("--die", type=float, required=True, help="side of the square die, um")
    parser.add_argument("--def", dest="def_file", help="final DEF, to tell the windows over macros apart")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    args = parser.parse_args()
    pitch = args.die / SIDE
    half = SIDE // 2

    # Start from the windows that earlier draws held, then place each new draw's windows on the grid
    counts = read_map(args.earlier) if args.earlier else {}
    if not counts and not args.drc_dirs:
        sys.exit("drc_windows: FAIL, no draws and no earlier map")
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
        held = sum(1 for x, y in counts if x < half or y < half)
        print(f"drc_windows: {folder}, {len(files)} windows, {held} inside the L held so far")

    # Map the L, the notch being the north-east quarter
    inside = [(x, y) for x in range(SIDE) for y in range(SIDE) if x < half or y < half]
    never = [window for window in inside if window not in counts]
    draws = f"{len(args.drc_dirs)} draws" + (f" and the earlier map {args.earlier}" if args.earlier else "")
    print(f"drc_windows: {draws} held {len(inside) - len(never)} of the {len(inside)} windows inside the L")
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

    # Split the windows never drawn by the share of each that the macros cover
    if args.def_file:
        macros = macro_boxes(args.def_file, args.lef)
        over = [window for window in never if macro_share(window, pitch, macros) >= 0.5]
        other = [window for window in never if window not in over]
        print(f"drc_windows: {len(macros)} macros; {len(over)} of the windows never drawn are at least half over a macro")
        if other:
            names = ", ".join(f"({x},{y}) {100 * macro_share((x, y), pitch, macros):.0f}%" for x, y in sorted(other))
            print(f"drc_windows: {len(other)} others, with the share over macros: {names}")


def read_map(path):
    """Counts of a map that main() printed: rows numbered from the north, a digit or . a window."""
    counts = {}
    rows = set()
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(?:drc_windows: )?\s?(\d{1,2}) ([0-9. ]{1,%d})" % SIDE, line)
        if not match:
            sys.exit(f"drc_windows: FAIL, {path}: unread line {line!r}")
        y = int(match.group(1))
        cells = match.group(2).ljust(SIDE)
        for x, cell in enumerate(cells):
            inside = x < SIDE // 2 or y < SIDE // 2
            if (cell == " ") == inside:
                sys.exit(f"drc_windows: FAIL, {path}: row {y} does not follow the L at column {x}")
            if cell.isdigit():
                counts[(x, y)] = int(cell)
        rows.add(y)
    if rows != set(range(SIDE)):
        sys.exit(f"drc_windows: FAIL, {path} has {len(rows)} of the {SIDE} rows")
    return counts


def macro_boxes(def_file, lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, x, y, orient in re.findall(r"^\s+- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if name not in sizes:
            continue
        width, height = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append((left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"drc_windows: FAIL, no macro of {', '.join(sorted(sizes)) or 'the LEF files'} in {def_file}")
    return boxes


def macro_share(window, pitch, boxes):
    x0, y0 = window[0] * pitch, window[1] * pitch
    covered = 0.0
    for left, bottom, right, top in boxes:
        width = min(right, x0 + pitch) - max(left, x0)
        height = min(top, y0 + pitch) - max(bottom, y0)
        if width > 0 and height > 0:
            covered += width * height
    return covered / (pitch * pitch)


if __name__ == "__main__":
    main()
