#!/usr/bin/env python3
"""Spare list with the metal change's cells marked."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="spare list of the changed layout")
    parser.add_argument("used", help="the change's table of used spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = {}
    for line in open(args.used):
        if line.strip() and not line.startswith("#"):
            name, _, _, _, joins = line.split()[:5]
            used.setdefault(name, []).append(joins)

    lines = []
    marked = set()
    for line in open(args.spares):
        if line.startswith("# instance"):
            lines.append("# Cells marked 'used' were rewired by the change in metal of release 1.6 and are no longer free.\n")
            lines.append(line.rstrip("\n") + "  use\n")
            continue
        if line.startswith("#") or not line.strip():
            lines.append(line)
            continue
        name = line.split()[0]
        if name in used:
            marked.add(name)
            lines.append(line.rstrip("\n") + "  used\n")
        else:
            lines.append(line.rstrip("\n") + "  free\n")

    missing = set(used) - marked
    if missing:
        sys.exit(f"mark_spares: FAIL, {', '.join(sorted(missing))} not in {args.spares}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"mark_spares: {len(marked)} of {sum(1 for line in lines if not line.startswith('#'))} spare cells used, in {args.out}")


if __name__ == "__main__":
    main()
