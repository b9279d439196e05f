#!/usr/bin/env python3
"""Metal change routing input: upper wiring kept, lower wiring rerouted to it."""

import argparse
import json
import re
import sys

# Wiring on these layers, with the vias that land on the first, is kept from release 1.1
UPPER_LAYERS = ["M5", "M6", "M7", "M8", "M9"]
LANDING_VIA = "VIA45"
LANDING_LAYER = "M4"
LANDING_BOX = (-23, -12, 23, 12)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of release 1.1")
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
    mapping = {"nets": {}, "kept": {}}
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
        upper = [s for s in old if s.split()[0] in UPPER_LAYERS or (s.split()[0] == LANDING_LAYER and s.endswith(LANDING_VIA))]
        landings = [statement_point(s) for s in upper if s.endswith(LANDING_VIA)]
        if not landings:
            sys.exit(f"prepare: FAIL, {source} has no upper wiring to keep")
        mapping["kept"][name] = upper
        keep_nets[f"eco_keep_{len(keep_nets)}"] = [s for s in upper if not s.endswith(LANDING_VIA)]

        # Join each pin to its nearest landing
        groups = {landing: [] for landing in landings}
        for inst, pin in connections:
            if inst not in places:
                sys.exit(f"prepare: FAIL, no place for {inst}")
            x, y = places[inst]
            nearest = min(landings, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
            groups[nearest].append((inst, pin))
        for landing, members in groups.items():
            if not members:
                sys.exit(f"prepare: FAIL, the landing of {name} at {landing} joins no pin")
            join = f"eco_join_{len(join_nets)}"
            port = f"eco_land_{len(join_nets)}"
            join_nets[join] = members + [("PIN", port)]
            pins.append((port, join, landing))
            mapping["nets"][name]["join"].append(join)
            print(f"prepare: {name}: landing at ({landing[0]} {landing[1]}) joins "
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
    x1, y1, x2, y2 = LANDING_BOX
    for port, join, (x, y) in pins:
        pin_lines.append(f"    - {port} + NET {join} + DIRECTION INPUT + USE SIGNAL\n")
        pin_lines.append(f"      + PORT\n        + LAYER {LANDING_LAYER} ( {x1} {y1} ) ( {x2} {y2} )\n"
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
