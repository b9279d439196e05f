#!/usr/bin/env python3
"""Metal change wire splice."""

import argparse
import json
import re
import sys


def section(lines, name):
    """Return the first and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"splice: FAIL, no {name} section")
    return start, end


def entries(lines, name):
    """Split a section into its entries, each from its '- NAME' line to the line ending in ';'."""
    start, end = section(lines, name)
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            found[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: FAIL, unparsed line in {name}: {line.rstrip()}")
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return start, end, found, order


def split_net(text):
    """Return a net entry's head and its wiring statements."""
    body = " ".join(line.strip() for line in text).rstrip(";").strip()
    head, _, wiring = body.partition("+ ROUTED ")
    return head.strip(), [part.strip() for part in wiring.split(" NEW ")] if wiring else []


def points(statement):
    """Return a statement's layer, its points with '*' filled in, and what follows them."""
    layer = statement.split()[0]
    found = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split(" RECT ")[0]):
        last = found[-1] if found else (0, 0)
        found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return layer, found


def tidy_landings(new, landings, layer_name):
    """Split new segments at each landing, and drop the stubs past it that join nothing."""
    pieces = []
    for statement in new:
        layer, found = points(statement)
        tail = statement.split(")")[-1].strip()
        if layer != layer_name or len(found) != 2 or tail:
            pieces.append(statement)
            continue
        (x1, y1), (x2, y2) = found
        cut = [found[0]]
        for lx, ly in landings:
            inside_x = y1 == y2 == ly and min(x1, x2) < lx < max(x1, x2)
            inside_y = x1 == x2 == lx and min(y1, y2) < ly < max(y1, y2)
            if inside_x or inside_y:
                cut.append((lx, ly))
        cut.append(found[1])
        cut = sorted(set(cut), key=lambda point: (point[0] - x1) ** 2 + (point[1] - y1) ** 2)
        for start, end in zip(cut, cut[1:]):
            pieces.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")

    # A piece that ends at a landing and whose other end meets no other statement is a stub
    anchors = {}
    for statement in pieces:
        layer, found = points(statement)
        for point in found:
            anchors.setdefault((layer, point), []).append(statement)
    kept = []
    for statement in pieces:
        layer, found = points(statement)
        if layer == layer_name and len(found) == 2 and " RECT " not in statement and not statement.split(")")[-1].strip():
            ends = [point for point in found if point in landings]
            others = [point for point in found if point not in landings]
            if ends and others and len(anchors[(layer, others[0])]) == 1:
                print(f"splice: stub {statement} past the landing dropped")
                continue
        kept.append(statement)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rewired", help="DEF with the new connections and the touched nets unrouted")
    parser.add_argument("routed", help="DEF of the session that routed the touched nets alone")
    parser.add_argument("map", help="JSON of the routing session's nets and the wiring kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rewired = open(args.rewired).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    mapping = json.load(open(args.map))

    # Join each touched net's new wiring, from itself or its parts, to the wiring it keeps
    start, end, nets, order = entries(rewired, "NETS")
    _, _, routed_nets, _ = entries(routed, "NETS")
    for name, plan in mapping["nets"].items():
        head, statements = split_net(nets[name])
        if statements:
            sys.exit(f"splice: FAIL, net {name} already has wiring")
        new = []
        for part in plan["join"] or [name]:
            if part not in routed_nets:
                sys.exit(f"splice: FAIL, net {part} is missing from the routing session")
            if any(" FIXED " in line or " COVER " in line for line in routed_nets[part]):
                sys.exit(f"splice: FAIL, net {part} has fixed wiring in the routing session")
            new.extend(split_net(routed_nets[part])[1])
        kept = mapping["kept"].get(name, [])
        landings = [points(statement)[1][0] for statement in kept if statement.endswith(" VIA45")]
        if landings:
            new = tidy_landings(new, landings, "M4")
        statements = new + kept
        lines = [line for line in nets[name] if not re.match(r"^\s+(\+ ROUTED|NEW) ", line)]
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
        for index, statement in enumerate(statements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}\n")
        lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
        nets[name] = lines
        print(f"splice: {name}: {len(new)} new and {len(kept)} kept wiring statements")

    # Add any via that the router generated
    via_start, via_end, vias, via_order = entries(rewired, "VIAS")
    _, _, routed_vias, routed_order = entries(routed, "VIAS")
    added = [name for name in routed_order if name not in vias]
    for name in routed_order:
        if name in vias and routed_vias[name] != vias[name]:
            sys.exit(f"splice: FAIL, via {name} has another definition in the routing session")
    for name in added:
        vias[name] = routed_vias[name]
        via_order.append(name)

    out = rewired[:via_start]
    out.append(f"VIAS {len(via_order)} ;\n")
    for name in via_order:
        out.extend(vias[name])
    out.extend(rewired[via_end:start])
    out.append(f"NETS {len(order)} ;\n")
    for name in order:
        out.extend(nets[name])
    out.extend(rewired[end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(mapping['nets'])} nets and {len(added)} new vias into {args.out}")


if __name__ == "__main__":
    main()
