#!/usr/bin/env python3
# Decap count, area and capacitance of a layout

import argparse
import re
import sys

ROW = re.compile(r"^(DECAP\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s")
COMPONENT = re.compile(r"^\s*- \S+ (DECAP\w+) ")


def main():
    parser = argparse.ArgumentParser(description="Sum the decap cells of a DEF with the simulated capacitance of each")
    parser.add_argument("def_file")
    parser.add_argument("--table", default="runs/decap-capacitance.txt", help="output of scripts/decap_capacitance.py")
    args = parser.parse_args()

    # Read the capacitance of each cell at TT, SS and FF
    table = {}
    with open(args.table) as handle:
        for line in handle:
            found = ROW.match(line)
            if found:
                table[found.group(1)] = (float(found.group(4)), *(float(found.group(index)) for index in (5, 6, 7)))
    if not table:
        sys.exit(f"decap_total: FAIL, no decap rows in {args.table}")

    # Count the placed decap cells
    counts = {}
    with open(args.def_file) as handle:
        for line in handle:
            found = COMPONENT.match(line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    if not counts:
        sys.exit(f"decap_total: FAIL, no decap cells in {args.def_file}")
    missing = sorted(set(counts) - set(table))
    if missing:
        sys.exit(f"decap_total: FAIL, no capacitance for {', '.join(missing)}")

    # Sum area and capacitance
    area = sum(count * table[cell][0] for cell, count in counts.items())
    totals = [sum(count * table[cell][index] for cell, count in counts.items()) / 1000.0 for index in (1, 2, 3)]
    for cell in sorted(counts):
        print(f"decap_total: {cell:24s} {counts[cell]:6d}")
    print(f"decap_total: {sum(counts.values())} cells, {area:.1f} um2, "
          f"{totals[0]:.1f} pF at TT, {totals[1]:.1f} at SS, {totals[2]:.1f} at FF")


if __name__ == "__main__":
    main()
