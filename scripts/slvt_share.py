#!/usr/bin/env python3
# SLVT share of cells

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_from_verilog(text):
    # instance lines of a flat netlist: MASTER NAME ( ...
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M):
        yield match.group(1)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a flat Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.design}")
    try:
        with open(args.design) as handle:
            text = handle.read()
        reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
        masters = list(reader(text))
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, cannot read the design: {error}")
        return 1
    counts = {}
    unknown = set()
    for master in masters:
        if master in ("module", "endmodule", "input", "output", "wire", "assign"):
            continue
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        elif master.startswith("fakeram"):
            counts["macro"] = counts.get("macro", 0) + 1
        else:
            unknown.add(master)

    # report and judge
    if unknown:
        print(f"slvt_share: FAIL, cells of no known flavour: {sorted(unknown)[:8]}")
        return 1
    cells = sum(count for flavour, count in counts.items() if flavour != "macro")
    if cells == 0:
        print("slvt_share: FAIL, no standard cells found")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    for flavour in ("R", "L", "SL", "SRAM"):
        print(f"slvt_share: {flavour:4s} {counts.get(flavour, 0):7d} cells")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {share:.1f}% of {cells} cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
