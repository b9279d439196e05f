#!/usr/bin/env python3
"""Metal change routing input: upper wiring kept, lower wiring rerouted to it."""

import argparse
import json
import re
import sys

# Wiring from M5 up, with the vias that land on M4, is kept from the parent level. Where that leaves a
# net's upper wiring in pieces, M4 is kept as well and the wiring lands on M3, and then M3 on M2.
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEVELS = [("M4", "VIA45"), ("M3", "VIA34"), ("M2", "VIA23")]
LANDING_BOXES = {"M4": (-23, -12, 23, 12), "M3": (-12, -23, 12, 23), "M2": (-23, -12, 23, 12)}


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"prepare: FAIL, no {name} section")
    return start, end


def entries(lines, name):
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
            sys.exit(f"prepare: FAIL, unparsed line in {name}: {line.rstrip()}")
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return start, end, found, order


def split_net(text):
    """Return a net entry's connections, its other options and its wiring statements."""
    body = " ".join(line.strip() for line in text).rstrip(";").strip()
    head, _, wiring = body.partition("+ ROUTED ")
    connections = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
    options = "+" + head.split("+", 1)[1] if "+" in head else ""
    statements = [part.strip() for part in wiring.split(" NEW ")] if wiring else []
    return connections, options.strip(), statements


def join_net(name, connections, options, statements):
    lines = [f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + (f" {options}" if options else "") + "\n"]
    for index, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def escaped(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def statement_point(statement):
    numbers = re.findall(r"\( (\S+) (\S+)", statement)
    return int(numbers[0][0]), int(numbers[0][1])


def statement_points(statement):
    """Points of a wiring statement: a wire's two ends, or a via's or a patch's place."""
    found = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split(" RECT ")[0])
    points = []
    for x, y in found:
        last = points[-1] if points else (None, None)
        points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
    return points


def touches(point, points):
    """Whether a point lies on a wire or at a via given by its points."""
    if len(points) == 1:
        return point == points[0]
    (x1, y1), (x2, y2) = points
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def components(statements):
    """Group wiring statements that touch into connected pieces."""
    points = [statement_points(s) for s in statements]
    parent = list(range(len(statements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a in range(len(statements)):
        for b in range(a + 1, len(statements)):
            if any(touches(p, points[b]) for p in points[a]) or any(touches(p, points[a]) for p in points[b]):
                parent[root(a)] = root(b)
    return [root(index) for index in range(len(statements))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the parent level")
    parser.add_argument("rewired", help="DEF with the new connections")
    parser.add_argument("plan", help="touched nets, each with the net whose upper wiring it takes, or -")
    parser.add_argument("--out", required=True, help="DEF for the routing session")
    parser.add_argument("--map", required=True, help="JSON of the routing session's nets")
    parser.add_argument("--nets", required=True, help="list of the nets to route")
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    rewired = open(args.rewired).read().splitlines(keepends=True)
    plan = [line.split() for line in open(args.plan) if line.strip() and not line.startswith("#")]
    _, _, base_nets, _ = entries(base, "NETS")
    net_start, net_end, nets, order = entries(rewired, "NETS")

    # Place each instance by its origin, enough to group pins by their nearest landing
    comp_start, comp_end = section(rewired, "COMPONENTS")
    places = {}
    for line in rewired[comp_start + 1:comp_end]:
        found = re.match(r"^    - (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            places[found.group(1)] = (int(found.group(2)), int(found.group(3)))

    keep_nets = {}
    join_nets = {}
    pins = []
    mapping = {"nets": {}, "kept": {}, "landing": {}}
    plan = [(escaped(name), escaped(source)) for name, source in plan]
    for name, source in plan:
        connections, options, statements = split_net(nets[name])
        if statements:
            sys.exit(f"prepare: FAIL, touched net {name} still has wiring in {args.rewired}")
        mapping["nets"][name] = {"join": [], "kept": source}
        if source == "-":
            continue

        # Keep the source's upper wiring and find where it lands on the lower layers
        _, _, old = split_net(base_nets[source])

        def nearest_groups(landings):
            groups = {landing: [] for landing in landings}
            for inst, pin in connections:
                if inst not in places:
                    sys.exit(f"prepare: FAIL, no place for {inst}")
                x, y = places[inst]
                nearest = min(landings, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
                groups[nearest].append((inst, pin))
            return groups

        choice = None
        for landing_layer, landing_via in LEVELS:
            kept_layers = LAYERS[LAYERS.index(landing_layer) + 1:]
            upper = [s for s in old if s.split()[0] in kept_layers or (s.split()[0] == landing_layer and s.endswith(landing_via))]
            landings = [statement_point(s) for s in upper if s.endswith(landing_via)]
            if not landings:
                continue
            pieces = components(upper)
            if choice is None:
                choice = (landing_layer, landing_via, upper, landings, pieces)
            if len(set(pieces)) == 1 and all(nearest_groups(landings).values()):
                choice = (landing_layer, landing_via, upper, landings, pieces)
                break
        if choice is None:
            sys.exit(f"prepare: FAIL, {source} has no upper wiring to keep")
        landing_layer, landing_via, upper, landings, pieces = choice
        print(f"prepare: {name}: wiring above {landing_layer} kept from {source}, {len(set(pieces))} pieces, {len(landings)} landings")
        mapping["kept"][name] = upper
        mapping["landing"][name] = [landing_layer, landing_via]
        keep_nets[f"eco_keep_{len(keep_nets)}"] = [s for s in upper if not s.endswith(landing_via)]

        # Join each pin to its nearest landing
        # With one piece of upper wiring whose every landing is nearest to some pin, each landing joins its
        # own pins. Otherwise, as with several short jogs up to M5, one net joins every pin and landing,
        # so that no piece is left apart and no landing ends open, at the cost of a loop below a jog.
        groups = nearest_groups(landings)
        if len(set(pieces)) > 1 or not all(groups.values()):
            print(f"prepare: {name}: {len(set(pieces))} pieces of upper wiring, {len(landings)} landings, joined as one")
            groups = {tuple(landings): list(connections)}
        else:
            groups = {(landing,): members for landing, members in groups.items()}
        for group, members in groups.items():
            join = f"eco_join_{len(join_nets)}"
            ports = []
            for landing in group:
                port = f"eco_land_{len(pins)}"
                pins.append((port, join, landing, landing_layer))
                ports.append(("PIN", port))
            join_nets[join] = members + ports
            mapping["nets"][name]["join"].append(join)
            print(f"prepare: {name}: landing at " + ", ".join(f"({x} {y})" for x, y in group) + " joins "
                  + ", ".join(f"{inst}/{pin}" for inst, pin in members))
        nets[name] = join_net(name, [], options, [])

    # Write the routing session's nets and landing ports
    for name, statements in keep_nets.items():
        nets[name] = join_net(name, [], "+ USE SIGNAL", statements)
        order.append(name)
    for name, members in join_nets.items():
        nets[name] = join_net(name, members, "+ USE SIGNAL", [])
        order.append(name)
    pin_start, pin_end = section(rewired, "PINS")
    count = int(rewired[pin_start].split()[1]) + len(pins)
    pin_lines = [f"PINS {count} ;\n"] + rewired[pin_start + 1:pin_end]
    for port, join, (x, y), layer in pins:
        x1, y1, x2, y2 = LANDING_BOXES[layer]
        pin_lines.append(f"    - {port} + NET {join} + DIRECTION INPUT + USE SIGNAL\n")
        pin_lines.append(f"      + PORT\n        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )\n"
                         f"        + PLACED ( {x} {y} ) N ;\n")
    out = rewired[:pin_start] + pin_lines + rewired[pin_end:net_start]
    out.append(f"NETS {len(order)} ;\n")
    for name in order:
        out.extend(nets[name])
    out.extend(rewired[net_end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.map, "w") as handle:
        json.dump(mapping, handle, indent=1)
    routed = [name for name, source in plan if source == "-"] + list(join_nets)
    print(f"prepare: {len(keep_nets)} upper wirings kept, {len(routed)} nets to route: {', '.join(routed)}")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(routed) + "\n")


if __name__ == "__main__":
    main()
