#!/usr/bin/env python3
# Decap cover of the tiles that draw the most power on the workload

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
UNITS = [
    ("lanes", r"u_datapath\.lane_block\["),
    ("column alignment", r"u_datapath\.pair\["),
    ("source array", r"u_datapath\.u_source_array\."),
    ("gather buffer", r"u_plane_gather\."),
    ("clock tree", r"(clkbuf|clkload)"),
    ("control", r"(u_issue|u_cand_gen|u_history|u_desc_queue|u_result_queue|u_counters|u_source_ctrl|u_datapath\.u_accumulate)\."),
    ("APB", r"u_apb\."),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Count the tiles above the block's mean power on the workload that hold decap")
    parser.add_argument("def_file", help="final DEF with its decap cells")
    parser.add_argument("power", help="instances.tsv of the sign-off's power check")
    parser.add_argument("--tile", type=float, default=8.64, help="tile side in um, as the flow's decap_tile")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    # Read each cell's power on the workload
    power = {}
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            sys.exit(f"decap_cover: FAIL, {args.power} has no instance and total_w columns")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_column].replace("\\", "")] = float(fields[total_column])
    if not power:
        sys.exit(f"decap_cover: FAIL, no cells in {args.power}")

    # Sum power by tile and unit, and count the decap cells of each tile
    tile = int(args.tile * args.dbu)
    tile_power = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    decap = collections.Counter()
    missing = 0
    with open(args.def_file) as handle:
        for line in handle:
            found = COMPONENT.match(line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            key = (int(found.group(3)) // tile, int(found.group(4)) // tile)
            if master.startswith("DECAP"):
                decap[key] += 1
            if PHYSICAL.match(master):
                continue
            if name not in power:
                missing += 1
                continue
            tile_power[key] += power[name]
            unit_power[key][unit_of(name)] += power[name]
    if not decap:
        sys.exit(f"decap_cover: FAIL, no decap cells in {args.def_file}")
    if missing:
        sys.exit(f"decap_cover: FAIL, {missing} cells of {args.def_file} have no power in {args.power}")

    # Compare each tile with the mean over the tiles that hold cells
    mean = sum(tile_power.values()) / len(tile_power)
    hot = [key for key, value in tile_power.items() if value >= mean]
    total = collections.Counter()
    covered = collections.Counter()
    for key in hot:
        unit = unit_power[key].most_common(1)[0][0]
        total[unit] += 1
        covered[unit] += decap[key] > 0
    print(f"decap_cover: {len(tile_power)} tiles of {args.tile} um with cells, mean {1e6 * mean:.1f} uW, "
          f"{len(hot)} at the mean or above, {sum(covered.values())} of them with decap")
    for unit, count in total.most_common():
        print(f"decap_cover: {unit:17s} leads {count:3d} of them, {covered[unit]:3d} with decap")


if __name__ == "__main__":
    main()
