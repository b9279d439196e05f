#!/usr/bin/env python3
"""Wire length by layer of the metal change's nets, before and after."""

import argparse
import re
import sys
from collections import Counter


def net_statements(path, names):
    """Return each named net's wiring statements from a DEF's NETS section."""
    found = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = re.sub(r"\\(.)", r"\1", line.split()[1])
            current = name if name in names else None
            if current:
                found[current] = []
        if current:
            found[current].append(line.strip())
            if line.rstrip().endswith(";"):
                current = None
    statements = {}
    for name, lines in found.items():
        text = " ".join(lines).rstrip(";")
        statements[name] = [part.strip() for part in re.split(r"\+ ROUTED | NEW ", text)[1:]]
    return statements


def measure(statements, units):
    """Return wire length in um by layer and the count of each via."""
    length = Counter()
    vias = Counter()
    for statement in statements:
        words = statement.split(" RECT ")[0].replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        for index, word in enumerate(words):
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        if re.search(r"\bVIA\w*$", statement.split(")")[-1].strip()):
            vias[statement.split()[-1]] += 1
    return length, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the parent level")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("nets", help="the touched nets, each with the net whose upper wiring it keeps")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    plan = [line.split() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    touched = {row[0] for row in plan}
    before = net_statements(args.before, touched)
    after = net_statements(args.after, touched)
    if set(after) != touched:
        sys.exit(f"wire_length: FAIL, nets {', '.join(sorted(touched - set(after)))} not in {args.after}")
    old = [statement for statements in before.values() for statement in statements]
    new = [statement for statements in after.values() for statement in statements]
    old_set = set(old)
    added = [statement for statement in new if statement not in old_set]
    removed = [statement for statement in old if statement not in set(new)]

    lengths = [measure(group, args.units) for group in (old, new, removed, added)]
    layers = sorted(set().union(*(length for length, _ in lengths)), key=lambda name: int(name[1:]))
    print(f"wire_length: {len(touched)} touched nets, {len(before)} of them with wiring before the change")
    print(f"wire_length: {'layer':6} {'before um':>10} {'after um':>10} {'removed um':>11} {'added um':>10}")
    for layer in layers:
        print(f"wire_length: {layer:6} " + " ".join(f"{length[layer]:>10.2f}" for length, _ in lengths))
    vias = sorted(set().union(*(via for _, via in lengths)))
    for via in vias:
        print(f"wire_length: {via:6} " + " ".join(f"{count[via]:>10d}" for _, count in lengths) + "  vias")


if __name__ == "__main__":
    main()
