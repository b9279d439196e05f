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


# How far the router may end a wire from a landing, within the landing port's box
SNAP = 23

# Half width and length of a patch over a bridged landing, which on its own would hold only two via pads
# (M3 wants 666 nm2 and is 18 nm wide)
BRIDGE_PATCH = {"M2": (23, 9), "M3": (9, 23), "M4": (23, 12)}


def snap(point, landings):
    """Move a wire's end that stops beside a landing on the same track onto it."""
    for lx, ly in landings:
        if (point[1] == ly and abs(point[0] - lx) <= SNAP) or (point[0] == lx and abs(point[1] - ly) <= SNAP):
            return (lx, ly)
    return point


def anchor_map(statements):
    """Map each layer and point to the statements there; a via counts on the layers above and below it."""
    anchors = {}
    for statement in statements:
        layer, found = points(statement)
        layers = [layer]
        if statement.split(")")[-1].strip() and " RECT " not in statement:
            layers.append(f"M{int(layer[1:]) + 1}")
        for point in found:
            for name in layers:
                anchors.setdefault((name, point), []).append(statement)
    return anchors


def is_wire(statement, layer_name):
    layer, found = points(statement)
    return layer == layer_name and len(found) == 2 and not statement.split(")")[-1].strip()


def tidy_landings(new, landings, layer_name):
    """Join the router's wires to each landing, and drop the stubs past it that join nothing."""
    # Bridge a free wire end or via that stops beside a landing, on its track, to the landing
    anchors = anchor_map(new)
    snapped = list(new)
    for statement in new:
        layer, found = points(statement)
        via = bool(statement.split(")")[-1].strip()) and " RECT " not in statement
        if layer != layer_name and not (via and f"M{int(layer[1:]) + 1}" == layer_name):
            continue
        if not via and len(found) != 2:
            continue
        for point in found:
            if point in landings or len(anchors[(layer_name, point)]) != 1:
                continue
            target = snap(point, landings)
            if target == point:
                continue
            if not via:
                (x1, y1), (x2, y2) = found
                if min(x1, x2) <= target[0] <= max(x1, x2) and min(y1, y2) <= target[1] <= max(y1, y2):
                    continue
            bridge = f"{layer_name} ( {point[0]} {point[1]} ) ( {target[0]} {target[1]} )"
            print(f"splice: {statement} bridged to its landing by {bridge}")
            snapped.append(bridge)

            # Patch the joined via pads up to the layer's minimum area, along the track
            half = BRIDGE_PATCH[layer_name]
            patch = f"{layer_name} ( {target[0]} {target[1]} ) RECT ( {-half[0]} {-half[1]} {half[0]} {half[1]} )"
            print(f"splice: patch {patch}")
            snapped.append(patch)

    # Split the wires at each landing they pass
    pieces = []
    for statement in snapped:
        if not is_wire(statement, layer_name):
            pieces.append(statement)
            continue
        layer, found = points(statement)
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
    anchors = anchor_map(pieces)
    kept = []
    for statement in pieces:
        if is_wire(statement, layer_name):
            layer, found = points(statement)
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
        if kept:
            landing_layer, landing_via = mapping["landing"][name]
            landings = [points(statement)[1][0] for statement in kept if statement.endswith(f" {landing_via}")]
            new = tidy_landings(new, landings, landing_layer)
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
