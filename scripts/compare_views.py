# Hand-off views against the block's own timing and layout

import argparse
import bisect
import re
import sys

import klayout.db as kdb

GROUPS = [
    ("plane", r"plane_"),
    ("source", r"src_"),
    ("cu", r"cu_"),
    ("res", r"res_"),
    ("dec", r"dec_"),
    ("apb", r"apb_"),
    ("scan", r"scan_"),
    ("reset", r"(rst_n|preset_n)$"),
]
NANOMETRE = 1000


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the timing models and the LEF of umve with its netlist, parasitics and GDS.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the GDS layer map")
    parser.add_argument("--timing", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "LIBERTY", "TABLE"),
                        help="a mode's timing model at one corner and the block's boundary timing from compare_views.tcl")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"),
                        help="constraints of a mode's models, for their cell delay derates")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--tighter-bound", type=float, required=True,
                        help="largest difference allowed where the model asks more of the top than the block needs, in ps")
    parser.add_argument("--setup-tighter-bound", nargs=2, action="append", default=[], metavar=("MODE", "PS"),
                        help="a wider tighter bound for the input setup arcs of one mode's models, in ps")
    return parser.parse_args()


class Failures:
    """Count every failure and print the first ten of each kind, so that one kind cannot hide another."""

    def __init__(self):
        self.count = 0
        self.kinds = {}

    def add(self, message, kind=""):
        self.count += 1
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        if self.kinds[kind] <= 10:
            print(f"compare_views: FAIL, {message}")
        elif self.kinds[kind] == 11:
            print("compare_views: FAIL, further failures of this kind are counted but not printed")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position):
    """Read statements up to the closing brace; a statement is (name, arguments, value or children)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            statements.append((name, None, " ".join(tokens[position + 1:end]).strip('"')))
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                children, position = liberty_group(tokens, position + 1)
                statements.append((name, arguments, children))
                position += 1
            else:
                statements.append((name, arguments, None))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
    return statements, position


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, template, statements):
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = [template.get("index_1"), template.get("index_2")]
        rows = []
        for name, arguments, _ in statements:
            if name == "index_1":
                self.indices[0] = numbers(arguments[0])
            elif name == "index_2":
                self.indices[1] = numbers(arguments[0])
            elif name == "values":
                rows = [numbers(row) for row in arguments]
        self.rows = rows

    def value(self, conditions):
        """Interpolate, and extrapolate beyond the last points, as a timer does."""
        def locate(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        if self.variables[0] is None:
            return self.rows[0][0]
        first = conditions[self.variables[0]]
        low, high, fraction = locate(self.indices[0], first)
        if self.variables[1] is None:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return row[low] + fraction * (row[high] - row[low])
        second = conditions[self.variables[1]]
        left, right, share = locate(self.indices[1], second)
        below = self.rows[low][left] + share * (self.rows[low][right] - self.rows[low][left])
        above = self.rows[high][left] + share * (self.rows[high][right] - self.rows[high][left])
        return below + fraction * (above - below)


def read_model(path):
    """Return the cell's name, its arcs {(kind, pin, related, edge, side): [Table]} and pin loads {(pin, edge): fF}.

    A pin can have several arcs of one kind from one pin, as where the block's paths from it pass different
    gates, and a timer takes the worst of them."""
    with open(path) as channel:
        statements, _ = liberty_group(liberty_tokens(channel.read()), 0)
    library = statements[0][2]
    templates = {}
    for name, arguments, children in library:
        if name == "lu_table_template":
            template = {}
            for key, values, value in children:
                template[key] = numbers(values[0]) if values else value
            templates[arguments[0]] = template
    cells = [(arguments[0], children) for name, arguments, children in library if name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in {path}")
    cell_name, cell = cells[0]

    pins = []
    for name, arguments, children in cell:
        if name == "pin":
            pins.append((arguments[0], children))
        elif name == "bus":
            pins += [(member[1][0], member[2]) for member in children if member[0] == "pin"]

    arcs, loads = {}, {}
    for pin, children in pins:
        attributes = {key: value for key, values, value in children if values is None}
        for edge in ("rise", "fall"):
            loads[(pin, edge)] = float(attributes.get(f"{edge}_capacitance", attributes.get("capacitance", 0.0)))
        for name, _, timing in children:
            if name != "timing":
                continue
            attributes = {key: value for key, values, value in timing if values is None}
            related = attributes.get("related_pin")
            kind = attributes.get("timing_type", "combinational")
            side = "early" if "sdf_cond" in attributes else "late"
            tables = {key: Table(templates.get(values[0], {}), table) for key, values, table in timing
                      if table is not None and values}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    arcs.setdefault(("input", pin, related, edge, check), []).append(tables[f"{edge}_constraint"])
            elif kind in ("rising_edge", "combinational"):
                for edge in ("rise", "fall"):
                    key = ("output", pin, related, edge, side) if kind == "rising_edge" \
                        else ("through", related, pin, edge, side)
                    arcs.setdefault(key, []).append(tables[f"cell_{edge}"])
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                raise ValueError(f"arc {kind} of {pin} from {related} has no counterpart in the block's timing")
    return cell_name, arcs, loads


def read_block_timing(path):
    """Return the block's figures as {(kind, pin, related, edge, side): (value, conditions)} and its clocks."""
    figures = {}
    clocks = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "clock":
                clocks[words[1]] = {"period": float(words[3]), "slew": max(float(words[5]), float(words[6]))}
                continue
            kind, first, second, edge = words[:4]
            fields = dict(zip(words[4::2], words[5::2]))
            if kind == "input":
                pin, related, sides = first, second, ("setup", "hold")
            elif kind == "output":
                pin, related, sides = first, second, ("late", "early")
            elif kind == "through":
                pin, related, sides = second, first, ("late", "early")
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
            for side in sides:
                if fields[side] != "none":
                    key = (kind, pin, related, edge, side) if kind != "through" else (kind, related, pin, edge, side)
                    figures[key] = (float(fields[side]), fields)
    return figures, clocks


def read_derates(path):
    """Return the design-wide cell delay derates, {"early": factor, "late": factor}, 1 where none is set."""
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and len(words) == 4:
                side = "early" if "-early" in words else "late"
                derates[side] = float(next(word for word in words[1:] if not word.startswith("-")))
    return derates


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def compare_timing(view, model_path, table_path, derates, bound, tighter_bound, setup_tighter_bound, failures):
    try:
        cell_name, arcs, loads = read_model(model_path)
        figures, clocks = read_block_timing(table_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.add(f"{view}: cannot read the model or the block's timing ({error})")
        return
    print(f"compare_views: {view}, model {model_path} ({len(arcs)} arcs of {cell_name}), block {table_path} ({len(figures)} figures)")

    for key in sorted(set(figures) - set(arcs)):
        failures.add(f"{view}: the model has no arc for the block's {' '.join(key)}", f"{view} missing")
    for key in sorted(set(arcs) - set(figures)):
        failures.add(f"{view}: the block has no path for the model's {' '.join(key)}", f"{view} extra")

    # Evaluate each arc as a timer reads it where the block was timed: at the clock's and the port's slews,
    # and at the port's load plus the model's own output pin, which stands for the block's wire to it
    rows = {}
    for key in sorted(set(arcs) & set(figures)):
        kind, pin, related, edge, side = key
        output = related if kind == "through" else pin
        block, fields = figures[key]
        slew = float(fields["slew"])
        load = float(fields.get("load", 0.0)) + loads.get((output, edge), 0.0)
        conditions = {"total_output_net_capacitance": load}
        if kind == "input":
            if related not in clocks:
                failures.add(f"{view}: {pin} is checked against {related}, which the block does not clock")
                continue
            conditions["related_pin_transition"] = clocks[related]["slew"]
            conditions["constrained_pin_transition"] = slew
        else:
            conditions["input_net_transition"] = slew
        try:
            values = [table.value(conditions) for table in arcs[key]]
            model = min(values) if side == "early" else max(values)
        except (KeyError, IndexError, ZeroDivisionError) as error:
            failures.add(f"{view}: cannot evaluate {' '.join(key)} ({error})")
            continue
        if kind != "input":
            model *= derates[side]
        group = group_of(pin)
        if group is None:
            failures.add(f"{view}: {pin} belongs to no port group")
            continue
        rows.setdefault(group, []).append((key, model, block))

    # Print each group's figures and its largest difference
    columns = [("setup", "input", "setup", max), ("hold", "input", "hold", max),
               ("out late", "output", "late", max), ("out early", "output", "early", min),
               ("through late", "through", "late", max), ("through early", "through", "early", min)]
    print(f"compare_views: {view}, model / block in ps, worst of each group")
    header = f"  {'group':7} {'arcs':>5}" + "".join(f"  {title:>17}" for title, _, _, _ in columns) + "  largest difference"
    print(header)
    for group, _ in GROUPS:
        entries = rows.get(group, [])
        if not entries:
            failures.add(f"{view}: no arcs in group {group}")
            continue
        line = f"  {group:7} {len(entries):5}"
        for _, kind, side, choose in columns:
            chosen = [(model, block) for key, model, block in entries if key[0] == kind and key[4] == side]
            if chosen:
                line += f"  {choose(m for m, _ in chosen):8.1f}/{choose(b for _, b in chosen):8.1f}"
            else:
                line += f"  {'-':>17}"
        key, model, block = max(entries, key=lambda entry: abs(entry[1] - entry[2]))
        line += f"  {model - block:+.2f} ({' '.join(key[1:])})"
        print(line)
        # A model that asks less of the top than the block needs fails at the bound. One that asks more is
        # safe for the top, and is listed, and fails only at the wider bound for tighter models.
        for key, model, block in entries:
            looser = model - block if key[4] == "early" else block - model
            allowed = setup_tighter_bound if key[0] == "input" and key[4] == "setup" else tighter_bound
            if looser > bound:
                failures.add(f"{view}: {' '.join(key)} is {model:.2f} ps in the model and {block:.2f} ps in the block, "
                             f"{looser:.2f} ps looser", f"{view} difference")
            elif -looser > allowed:
                failures.add(f"{view}: {' '.join(key)} is {model:.2f} ps in the model and {block:.2f} ps in the block, "
                             f"{-looser:.2f} ps tighter", f"{view} difference")
            elif -looser > bound:
                print(f"compare_views: note, {view}: {' '.join(key)} is {model:.2f} ps in the model and "
                      f"{block:.2f} ps in the block, {-looser:.2f} ps tighter for the top")


# Layout

def read_lef(path, failures):
    """Return the macro's size, pins {name: {(layer, box)}}, obstructions {layer: Region} and overlap polygons."""
    pins, obstructions, overlaps = {}, {}, []
    macros, size = [], None
    section, pin, layer, pending = None, None, None, ""
    with open(path) as channel:
        lines = channel.read().splitlines()
    for line in lines:
        if pending or line.split()[:1] in (["RECT"], ["POLYGON"]):
            pending += " " + line
            if ";" not in line:
                continue
            line, pending = pending, ""
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macros.append(words[1])
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "PIN", words[1]
            pins[pin] = set()
        elif key == "OBS":
            section = "OBS"
        elif key == "END" and section == "PIN" and words[1:] == [pin]:
            section = None
        elif key == "END" and section == "OBS" and len(words) == 1:
            section = None
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section in ("PIN", "OBS"):
            values = [round(float(value) * NANOMETRE) for value in words[1:]]
            points = [kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            if key == "RECT" and len(points) != 2 or key == "POLYGON" and len(points) < 3 or len(values) % 2:
                failures.add(f"cannot read '{line.strip()}' in {path}")
                continue
            shape = kdb.Box(points[0], points[1]) if key == "RECT" else kdb.Polygon(points)
            if section == "PIN":
                pins[pin].add((layer, str(kdb.Polygon(shape).bbox()) if key == "RECT" else str(shape)))
            elif layer == "OVERLAP":
                overlaps.append(kdb.Polygon(shape) if key == "RECT" else shape)
            else:
                obstructions.setdefault(layer, kdb.Region()).insert(shape)
    if len(macros) != 1:
        failures.add(f"{len(macros)} macros in {path}")
        return None
    return size, pins, obstructions, overlaps


def layer_map(tech):
    with open(tech) as channel:
        text = channel.read()
    return {name: (int(number), int(datatype)) for name, number, datatype in
            re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def to_nanometres(layout, value, failures, what):
    exact = value * layout.dbu * NANOMETRE
    if abs(exact - round(exact)) > 1e-6:
        failures.add(f"{what} lies off the nanometre grid in the GDS", "grid")
    return round(exact)


def edge_of(box, outline):
    """Name the outline edge that a pin touches by the side it faces, with the notch's edges apart."""
    frame = outline.bbox()
    for edge in outline.each_edge():
        if edge.dx() == 0 and box.left <= edge.x1 <= box.right and \
                min(edge.y1, edge.y2) <= box.bottom and box.top <= max(edge.y1, edge.y2):
            side = "east" if edge.x1 == box.right else "west"
            return ("notch facing " if edge.x1 not in (frame.left, frame.right) else "") + side
        if edge.dy() == 0 and box.bottom <= edge.y1 <= box.top and \
                min(edge.x1, edge.x2) <= box.left and box.right <= max(edge.x1, edge.x2):
            side = "north" if edge.y1 == box.top else "south"
            return ("notch facing " if edge.y1 not in (frame.bottom, frame.top) else "") + side
    return "inside"


def compare_layout(lef_path, gds_path, tech, failures):
    read = read_lef(lef_path, failures)
    if read is None:
        return
    size, pins, obstructions, overlaps = read
    layers = layer_map(tech)

    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        failures.add(f"{len(tops)} top cells in {gds_path}")
        return
    top = tops[0]
    print(f"compare_views: layout of {top.name} in {gds_path} against {lef_path}")

    # Outline: the GDS's die area against the LEF's overlap polygon, size and obstructions
    die_layer = layout.find_layer(*layers["DIEAREA"]) if "DIEAREA" in layers else None
    dies = list(kdb.Region(top.shapes(die_layer)).each()) if die_layer is not None else []
    if len(dies) != 1:
        failures.add(f"{len(dies)} die outlines in the GDS")
        return
    gds_points = [kdb.Point(to_nanometres(layout, point.x, failures, "the outline"),
                            to_nanometres(layout, point.y, failures, "the outline"))
                  for point in dies[0].each_point_hull()]
    outline = kdb.Polygon(gds_points)
    outline_region = kdb.Region(outline)
    frame = outline.bbox()
    if len(overlaps) != 1:
        failures.add(f"the LEF has {len(overlaps)} overlap outlines, not one")
    elif not (kdb.Region(overlaps[0]) ^ outline_region).is_empty():
        failures.add(f"the LEF's outline {overlaps[0]} differs from the GDS's {outline}")
    if size is None or (round(size[0] * NANOMETRE), round(size[1] * NANOMETRE)) != (frame.width(), frame.height()):
        failures.add(f"the LEF's size {size} is not the outline's frame {frame.width() / NANOMETRE} by {frame.height() / NANOMETRE}")
    notch = kdb.Region(frame) - outline_region
    print(f"compare_views: outline of the GDS {len(gds_points)} corners, {outline_region.area() / NANOMETRE ** 2:.1f} um2 "
          f"of a {frame.width() / NANOMETRE:.2f} um frame, notch {notch.area() / NANOMETRE ** 2:.1f} um2")

    # Obstructions: inside the outline, and over every routing layer that the GDS draws
    for layer, region in sorted(obstructions.items()):
        outside = region - outline_region
        if not outside.is_empty():
            frame_text = " ".join(f"{value / NANOMETRE:g}" for value in (outside.bbox().left, outside.bbox().bottom,
                                                                           outside.bbox().right, outside.bbox().top))
            failures.add(f"the LEF obstructs {layer} outside the outline, {outside.area() / NANOMETRE ** 2:.1f} um2 within {frame_text}",
                         "obstructions")
    drawn = []
    for name, (number, datatype) in sorted(layers.items()):
        if not re.fullmatch(r"M\d", name):
            continue
        index = layout.find_layer(number, datatype)
        if index is None or top.shapes(index).is_empty():
            continue
        drawn.append(name)
        wires = kdb.Region(top.shapes(index))
        wires = wires.transformed(kdb.ICplxTrans(layout.dbu * NANOMETRE))
        uncovered = wires - obstructions.get(name, kdb.Region())
        if not uncovered.is_empty():
            failures.add(f"the LEF leaves {uncovered.area() / NANOMETRE ** 2:.3f} um2 of the GDS's {name} wires unobstructed")
    covering = [layer for layer in drawn if (obstructions.get(layer, kdb.Region()) ^ outline_region).is_empty()]
    print(f"compare_views: obstructions on {len(obstructions)} layers; wires drawn on {' '.join(drawn)}, "
          f"{len(covering)} of these obstructed over exactly the outline")

    # Pins: each LEF pin's layer and boxes against the GDS's pin shapes of that name
    gds_pins = {}
    for name, (number, datatype) in layers.items():
        if not name.endswith(".PIN"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None:
                failures.add(f"a pin shape on {name} in the GDS has no name", "pins")
                continue
            box = shape.bbox()
            converted = kdb.Box(*(to_nanometres(layout, value, failures, f"pin {net}")
                                  for value in (box.left, box.bottom, box.right, box.top)))
            gds_pins.setdefault(str(net), set()).add((name[:-4], str(converted)))
    for name in sorted(set(pins) | set(gds_pins)):
        if name not in gds_pins:
            failures.add(f"pin {name} is in the LEF but not in the GDS", "pins")
        elif name not in pins:
            failures.add(f"pin {name} is in the GDS but not in the LEF", "pins")
        elif pins[name] != gds_pins[name]:
            extra = sorted(pins[name] - gds_pins[name])[:2]
            missing = sorted(gds_pins[name] - pins[name])[:2]
            failures.add(f"pin {name} differs: LEF has {extra}, GDS has {missing}", "pins")

    counts = {}
    for name, shapes in pins.items():
        for layer, box_text in shapes:
            box = kdb.Box.from_s(box_text)
            if not (kdb.Region(box) - outline_region).is_empty():
                failures.add(f"pin {name} on {layer} lies outside the outline at {box}", "pins")
            key = ("supply" if name in ("VDD", "VSS") else "signal", edge_of(box, outline), layer)
            counts[key] = counts.get(key, 0) + 1
    print(f"compare_views: {len(pins)} pins in both, shapes by edge and layer:")
    for (use, edge, layer), count in sorted(counts.items()):
        print(f"  {use:7} {edge:18} {layer:4} {count:4}")
        if use == "signal" and edge == "inside":
            failures.add(f"{count} signal pin shapes on {layer} lie off the outline's edges")


def main():
    arguments = parse_arguments()
    failures = Failures()
    if not arguments.timing:
        failures.add("no model to compare")
    setup_bounds = {}
    for mode, value in arguments.setup_tighter_bound:
        try:
            setup_bounds[mode] = float(value)
        except ValueError:
            failures.add(f"{mode}: the setup tighter bound {value} is not a number")
            continue
        print(f"compare_views: {mode} input setup arcs may be at most {setup_bounds[mode]} ps tighter")
    derates = {}
    for mode, path in arguments.sdc:
        try:
            derates[mode] = read_derates(path)
        except (OSError, ValueError, StopIteration) as error:
            failures.add(f"cannot read the derates of {path} ({error})")
            continue
        print(f"compare_views: {mode} delay arcs of the models derated by {derates[mode]['early']} early and "
              f"{derates[mode]['late']} late, as the top derates any cell; their checks carry the block's own derates")
    for mode, corner, model, table in arguments.timing:
        if mode not in derates:
            failures.add(f"{mode} {corner}: no constraints of the mode's models to take the derates from")
            continue
        setup_tighter_bound = setup_bounds.get(mode, arguments.tighter_bound)
        compare_timing(f"{mode} {corner}", model, table, derates[mode], arguments.bound, arguments.tighter_bound,
                       setup_tighter_bound, failures)
    for mode in sorted(set(derates) - {mode for mode, _, _, _ in arguments.timing}):
        failures.add(f"{mode}: constraints given but no model to compare")
    try:
        compare_layout(arguments.lef, arguments.gds, arguments.tech, failures)
    except (OSError, RuntimeError, ValueError) as error:
        failures.add(f"cannot compare the layout ({error})")
    if failures.count:
        print(f"compare_views: FAIL, {failures.count} differences or unread items, bound {arguments.bound} ps")
        sys.exit(1)
    wider = "".join(f", {mode} input setup {value} ps" for mode, value in sorted(setup_bounds.items()))
    print(f"compare_views: PASS, models within {arguments.bound} ps of the block, or at most {arguments.tighter_bound} ps tighter{wider}, at "
          f"{', '.join(f'{mode} {corner}' for mode, corner, _, _ in arguments.timing)}, LEF outline and pins equal to the GDS's")


if __name__ == "__main__":
    main()
