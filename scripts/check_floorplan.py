#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# Targets of the specification
START_UTILIZATION = 0.54
TOP_SIGNAL_LAYER = "M7"
CHAINS = 16

PIN_SIDES = [
    (("plane_*", "src_*"), ("notch",)),
    (("cu_*", "res_*", "dec_*"), ("west",)),
    (("apb_*", "scan_*", "pclk", "preset_n"), ("south",)),
]
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
ALLOWED_ORIENTS = ("R0", "MY")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
FILL = re.compile(r"^(FILLER|DECAP)")
ROUTE_KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}

failures = []


def report(rule, ok, text):
    print(f"check_floorplan: {rule:12s} {'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(rule)


def matches(name, patterns):
    for pattern in patterns:
        if (pattern.endswith("*") and name.startswith(pattern[:-1])) or name == pattern:
            return True
    return False


def overlap(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def check_utilization(design, lef, settings, start_path):
    configured = float(settings["core_utilization"])
    report("utilization", configured <= START_UTILIZATION,
           f"settings size the L at {100 * configured:.1f}% (limit {100 * START_UTILIZATION:.0f}%)")

    def measure(placed):
        # Shrink the outline by the core margin, which takes P*m from a rectilinear outline and adds 4*m^2
        margin = min(row[0] for row in placed.rows) - min(point[0] for point in placed.die)
        core = placed.polygon_area() - placed.polygon_perimeter() * margin + 4 * margin * margin
        cells = taps = macros = 0.0
        for component in placed.components.values():
            width, height = lef.size(component["master"])
            if component["master"] in lef.blocks:
                macros += width * height
            elif FILL.match(component["master"]):
                continue
            elif component["master"] == settings["tap_master"]:
                taps += width * height
            else:
                cells += width * height
        return core, cells, taps, macros, margin

    core, cells, taps, macros, margin = measure(design)
    used = (cells + taps + macros) / core
    print(f"check_floorplan: placed cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, "
          f"L core {core:.1f} um2 (margin {margin:.2f} um), {100 * used:.1f}% used")

    start = layout.Def(start_path)
    if start.die != design.die:
        report("utilization", False, f"{start_path} has another outline than the placed design")
        return
    start_core, start_cells, start_taps, start_macros, _ = measure(start)
    start_used = (start_cells + start_taps + start_macros) / start_core
    report("utilization", start_used <= START_UTILIZATION,
           f"floorplan start {100 * start_used:.1f}% of the L core (limit {100 * START_UTILIZATION:.0f}%), "
           f"placed {100 * used:.1f}%")


def check_halos(design, lef, settings):
    halo = float(settings["macro_halo"])
    macros = [name for name, component in design.components.items() if component["master"] in lef.blocks]
    zones = {}
    for name in macros:
        x1, y1, x2, y2 = design.component_rect(name, lef)
        zones[name] = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
    intruders = []
    for name, component in design.components.items():
        if component["master"] in lef.blocks or component["location"] is None:
            continue
        rect = design.component_rect(name, lef)
        for macro, zone in zones.items():
            if overlap(rect, zone):
                intruders.append(f"{layout.unescape(name)} in {layout.unescape(macro)}")
    report("halos", not intruders,
           f"{len(intruders)} standard cells inside the {halo:.1f} um halo of {len(macros)} macros"
           + (f": {', '.join(intruders[:5])}" if intruders else ""))


def pin_side(design, rect, tolerance=0.5):
    x1, y1, x2, y2 = rect
    for side, (ax, ay), (bx, by) in design.edges():
        if ax == bx:
            low, high = min(ay, by), max(ay, by)
            if min(abs(x1 - ax), abs(x2 - ax)) <= tolerance and low - tolerance <= y1 and y2 <= high + tolerance:
                return side, "vertical"
        else:
            low, high = min(ax, bx), max(ax, bx)
            if min(abs(y1 - ay), abs(y2 - ay)) <= tolerance and low - tolerance <= x1 and x2 <= high + tolerance:
                return side, "horizontal"
    return None, None


def check_pins(design, settings):
    horizontal_layers = layout.tcl_list(settings["pin_layers_horizontal"])
    vertical_layers = layout.tcl_list(settings["pin_layers_vertical"])
    wrong_side = []
    wrong_layer = []
    counts = {}
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["rect"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        side, edge = pin_side(design, pin["rect"])
        if side is None:
            wrong_side.append(f"{name} off the outline")
            continue
        # Pins on an upright edge leave horizontally, so they take the horizontal layers
        layers = horizontal_layers if edge == "vertical" else vertical_layers
        if pin["layer"] not in layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
        for patterns, sides in PIN_SIDES:
            if matches(name, patterns):
                counts[patterns] = counts.get(patterns, 0) + 1
                if side not in sides:
                    wrong_side.append(f"{name} on the {side} edge")
    for patterns, sides in PIN_SIDES:
        found = counts.get(patterns, 0)
        report("pins", found > 0, f"{found} pins of {' '.join(patterns)} on the {sides[0]} edge")
    report("pins", not wrong_side, f"{len(wrong_side)} pins off their side" + (f": {', '.join(wrong_side[:5])}" if wrong_side else ""))
    report("pins", not wrong_layer, f"{len(wrong_layer)} pins off the settings' layers "
           f"({' '.join(horizontal_layers)} across upright edges, {' '.join(vertical_layers)} across level ones)"
           + (f": {', '.join(wrong_layer[:5])}" if wrong_layer else ""))


def check_macros(design, lef, settings):
    xs = [point[0] for point in design.die]
    ys = [point[1] for point in design.die]
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    banks = {}
    sources = []
    for name, component in design.components.items():
        if component["master"] not in lef.blocks:
            continue
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        report("macros", orient in ALLOWED_ORIENTS, f"{layout.unescape(name)} {component['master']} at {orient}")
        if component["master"] == settings["bank_master"]:
            index = re.search(r"bank(\d+)", name)
            if not index:
                report("macros", False, f"{name} has no bank number in its name")
                continue
            banks[int(index.group(1))] = name
        elif component["master"] == settings["source_master"]:
            sources.append(name)
    count = int(settings["bank_count"])
    report("macros", sorted(banks) == list(range(count)) and len(sources) == 1,
           f"banks {sorted(banks)} of {settings['bank_master']} and {len(sources)} source buffer, "
           f"{count} banks expected at level {settings['level']}")
    for index, name in sorted(banks.items()):
        x1, y1, x2, y2 = design.component_rect(name, lef)
        if index < count // 2:
            quadrant, inside = "north-west", x2 <= middle_x and y1 >= middle_y
        else:
            quadrant, inside = "south-east", x1 >= middle_x and y2 <= middle_y
        report("macros", inside, f"bank {index} at ({x1:.2f}, {y1:.2f}) in the {quadrant} quadrant")


def clock_port(design, drivers, instance_pins, net, seen=None):
    seen = seen or set()
    if net in seen:
        return None
    seen.add(net)
    for instance, pin in drivers.get(net, []):
        if instance == "PIN":
            return pin
        master = design.components[instance]["master"]
        through = "CLK" if master.startswith("ICG") else "A" if BUFFER.match(master) else None
        if through and through in instance_pins[instance]:
            return clock_port(design, drivers, instance_pins, instance_pins[instance][through], seen)
    return None


def check_scan(design, lef, settings):
    drivers, loads = design.loads_and_drivers(lef)
    instance_pins = design.instance_nets()
    flops = {name for name, component in design.components.items() if SEQUENTIAL.match(component["master"])}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(design.components[name]["master"]))
    report("scan", not plain, f"{len(flops)} flops, {len(plain)} without scan"
           + (f": {', '.join(layout.unescape(name) for name in plain[:5])}" if plain else ""))

    chains_core = int(settings["chains_core"])
    report("scan", chains_core + 1 == CHAINS, f"settings give {chains_core} chains on clk and one on pclk")

    # Follow each chain from its scan_in port through SI and QN, across buffers and inverters
    def next_stops(net):
        stops = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = design.components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append((instance, pin))
                elif BUFFER.match(master):
                    output = [net for pin, net in instance_pins[instance].items() if lef.direction(master, pin) == "OUTPUT"]
                    pending.extend(output)
        return stops

    chained = {}
    broken = []
    clock_count = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in design.pins or design.pins[port]["net"] is None:
            broken.append(f"chain {chain} has no {port}")
            continue
        net = design.pins[port]["net"]
        members = []
        end = None
        while len(members) <= len(flops):
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} scan loads after {layout.unescape(members[-1]) if members else port}"
                break
            instance, pin = stops[0]
            if instance == "PIN":
                end = pin
                break
            if instance in chained:
                end = f"{layout.unescape(instance)} already in chain {chained[instance]}"
                break
            chained[instance] = chain
            members.append(instance)
            net = instance_pins[instance].get("QN")
            if net is None:
                end = f"{layout.unescape(instance)} has no QN net"
                break
        expected_clock = "clk" if chain < chains_core else "pclk"
        clocks = {}
        for member in members:
            clock = clock_port(design, drivers, instance_pins, instance_pins[member].get("CLK"))
            clocks[clock] = clocks.get(clock, 0) + 1
        clock_count[chain] = clocks
        ok = end == f"scan_out[{chain}]" and set(clocks) == {expected_clock}
        text = f"chain {chain:2d}: {len(members)} flops on {', '.join(str(clock) for clock in sorted(clocks, key=str))}, ends at {end}"
        print(f"check_floorplan: {'':12s} {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            broken.append(text)
    unchained = sorted(name for name in flops if name not in chained)
    report("scan", not broken, f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out on their clock")
    report("scan", not unchained, f"{len(chained)} flops in chains, {len(unchained)} outside"
           + (f": {', '.join(layout.unescape(name) for name in unchained[:5])}" if unchained else ""))

    # Trace each scan enable pin back to the port
    stray = []
    for name in flops:
        net = instance_pins[name].get("SE")
        if net is None or clock_port(design, drivers, instance_pins, net) != "scan_en":
            stray.append(name)
    report("scan", not stray, f"{len(flops) - len(stray)} SE pins driven from scan_en"
           + (f", not: {', '.join(layout.unescape(name) for name in stray[:5])}" if stray else ""))


def check_layers(design, lef, settings):
    order = [layer for layer in lef.layer_order if layer.startswith("M") or layer.startswith("V")]
    if TOP_SIGNAL_LAYER not in order:
        report("layers", False, f"{TOP_SIGNAL_LAYER} is not a layer of the technology LEF")
        return
    top = order.index(TOP_SIGNAL_LAYER)
    allowed = set(order[:top + 1])
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    report("layers", high in allowed and low in allowed,
           f"settings route signals on {low} to {high} (top allowed {TOP_SIGNAL_LAYER})")
    routed = 0
    above = []
    for net, used in design.net_layers.items():
        if net in design.special_nets:
            continue
        routed += 1
        for kind, name in used:
            if kind == "via" and name in ROUTE_KEYWORDS:
                continue
            layers = [name] if kind == "wire" else design.vias.get(name, lef.via_layers.get(name))
            if layers is None:
                above.append(f"{layout.unescape(net)} uses unknown via {name}")
                continue
            for layer in layers:
                if layer not in allowed:
                    above.append(f"{layout.unescape(net)} on {layer}")
    if routed == 0:
        print("check_floorplan: layers       note no signal net is routed in this DEF, so only the settings are judged")
    else:
        report("layers", not above, f"{routed} routed signal nets, {len(above)} wires or vias above {TOP_SIGNAL_LAYER}"
               + (f": {', '.join(above[:5])}" if above else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the placed or routed DEF")
    parser.add_argument("--start", help="the floorplan DEF before scan and placement (default: ../floorplan/umve.def beside it)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    start = args.start or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.def_file))), "floorplan", "umve.def")

    try:
        print(f"check_floorplan: reading {args.settings} and {args.def_file}")
        settings = layout.read_settings(args.settings)
        lef = layout.Lef(layout.lef_paths(settings))
        design = layout.Def(args.def_file)
        print(f"check_floorplan: {len(design.components)} instances, {len(design.nets)} nets, {len(design.pins)} pins")
        check_utilization(design, lef, settings, start)
        check_halos(design, lef, settings)
        check_pins(design, settings)
        check_macros(design, lef, settings)
        check_scan(design, lef, settings)
        check_layers(design, lef, settings)
    except (layout.LayoutError, KeyError, ValueError, OSError) as error:
        print(f"check_floorplan: FAIL, cannot run: {error}")
        return 1
    except Exception as error:
        print(f"check_floorplan: FAIL, cannot run: {type(error).__name__}: {error}")
        return 1

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} rules broken ({', '.join(sorted(set(failures)))})")
        return 1
    print("check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
