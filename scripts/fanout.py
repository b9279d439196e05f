#!/usr/bin/env python3
# Fanout of the cost pipeline registers

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LOAD_LIMIT = 32
PIPELINE = [
    ("u_issue issue_*", re.compile(r"^u_issue\.issue_[^.]*$")),
    ("u_cand_gen cand_*", re.compile(r"^u_cand_gen\.cand_[^.]*$")),
    ("u_datapath s<N>_*", re.compile(r"^u_datapath\.(.*\.)?s\d+_[^.]*$")),
]
REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def count_loads(net, loads, design, instance_pins, lef):
    """Cell inputs and ports reached from a net through buffers and inverters, and the cells that hold them."""
    total = 0
    cells = set()
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN":
                total += 1
                cells.add(pin)
                continue
            master = design.components[instance]["master"]
            if BUFFER.match(master):
                pending.extend(net for pin, net in instance_pins[instance].items()
                               if lef.direction(master, pin) == "OUTPUT")
            else:
                total += 1
                cells.add(instance)
    return total, cells


def read_slack(path):
    if not os.path.isfile(path):
        raise layout.LayoutError(f"no slack report {path}")
    slack = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                raise layout.LayoutError(f"{path}: unread line '{line.strip()}'")
            slack[words[0]] = words[1]
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the placed or routed DEF")
    parser.add_argument("--slack", required=True, help="worst slack through each register copy, from copy_slack.tcl")
    parser.add_argument("--table", required=True, help="the table of register copies to write")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        print(f"fanout: reading {args.def_file}")
        settings = layout.read_settings(args.settings)
        lef = layout.Lef(layout.lef_paths(settings))
        design = layout.Def(args.def_file)
        slack = read_slack(args.slack)
        _, loads = design.loads_and_drivers(lef)
        instance_pins = design.instance_nets()

        # Count the loads of every register
        registers = {}
        load_cells = {}
        for name, component in design.components.items():
            if not REGISTER.match(component["master"]):
                continue
            total = 0
            cells = set()
            for pin, net in instance_pins.get(name, {}).items():
                if pin in ("Q", "QN"):
                    pins, reached = count_loads(net, loads, design, instance_pins, lef)
                    total += pins
                    cells |= reached
            registers[layout.unescape(name)] = total
            load_cells[layout.unescape(name)] = len(cells)
        print(f"fanout: {len(registers)} registers")
    except (layout.LayoutError, KeyError, ValueError, OSError) as error:
        print(f"fanout: FAIL, cannot run: {error}")
        return 1

    # Judge the cost pipeline
    over = []
    for label, pattern in PIPELINE:
        group = {name: count for name, count in registers.items() if pattern.match(name)}
        if not group:
            print(f"fanout: FAIL, no registers match {label}")
            return 1
        worst = max(group, key=group.get)
        print(f"fanout: {label:20s} {len(group):5d} registers, most loads {group[worst]:3d} on {worst}")
        over.extend((count, name) for name, count in group.items() if count > LOAD_LIMIT)
    for count, name in sorted(over, reverse=True)[:10]:
        print(f"fanout:   {count:3d} loads in {load_cells[name]:3d} cells on {name}")

    # Write the table of copies
    copies = sorted(name for name in registers if "_copy" in name)
    missing = [name for name in copies if name not in slack]
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write(f"{'register':80s} {'loads':>5s} {'slack ps':>9s}\n")
        for name in copies:
            handle.write(f"{name:80s} {registers[name]:5d} {slack.get(name, 'missing'):>9s}\n")
    print(f"fanout: {len(copies)} register copies in {args.table}")
    if copies:
        timed = [(float(slack[name]), name) for name in copies if name in slack and slack[name] != "unconstrained"]
        if timed:
            print(f"fanout: worst slack through a copy {min(timed)[0]:.1f} ps on {min(timed)[1]}")
    if missing:
        print(f"fanout: FAIL, {len(missing)} copies have no slack in {args.slack}, such as {missing[0]}")
        return 1

    if over:
        print(f"fanout: FAIL, {len(over)} cost pipeline registers drive more than {LOAD_LIMIT} loads")
        return 1
    print(f"fanout: PASS, every cost pipeline register drives at most {LOAD_LIMIT} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
