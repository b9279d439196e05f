# DEF, LEF and flow settings readers

import os
import re

ORIENT_ROTATIONS = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FW": 90, "FS": 180, "FE": 270}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_settings(path="flow/settings.tcl"):
    """Source the flow settings in a Tcl interpreter and return its variables as strings."""
    import tkinter

    if not os.path.isfile(path):
        raise LayoutError(f"no settings file {path}")
    interp = tkinter.Tcl()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    interp.eval(f"set ::env(FLOW_HOME) {{{flow_home}}}")
    interp.eval(f"source {{{path}}}")
    names = interp.eval("info vars").split()
    return {name: interp.eval(f"set {{{name}}}") for name in names if interp.eval(f"array exists {{{name}}}") == "0"}


def tcl_list(text):
    import tkinter

    return list(tkinter.Tcl().splitlist(text))


class Lef:
    """Sizes and pin directions of the masters, and the layers of each via."""

    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.blocks = set()
        self.via_layers = {}
        self.layer_order = []
        for path in paths:
            if not os.path.isfile(path):
                raise LayoutError(f"no LEF file {path}")
            self._read(path)

    def _read(self, path):
        master = None
        pin = None
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = words[1]
                    self.pins[master] = {}
                elif key == "LAYER" and len(words) == 2 and master is None and via is None:
                    layer = words[1]
                elif key == "TYPE" and layer and words[1] in ("ROUTING", "CUT"):
                    self.layer_order.append(layer)
                elif key == "VIA" and master is None:
                    via = words[1]
                    self.via_layers[via] = []
                elif via and key == "LAYER":
                    self.via_layers[via].append(words[1].rstrip(";"))
                elif via and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif master and key == "SIZE":
                    self.sizes[master] = (float(words[1]), float(words[3]))
                elif master and key == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(master)
                elif master and key == "PIN":
                    pin = words[1]
                elif master and pin and key == "DIRECTION":
                    self.pins[master][pin] = words[1]
                elif master and key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def direction(self, master, pin):
        try:
            return self.pins[master][pin]
        except KeyError:
            raise LayoutError(f"no pin {pin} on master {master} in the LEF files")

    def size(self, master):
        if master not in self.sizes:
            raise LayoutError(f"no master {master} in the LEF files")
        return self.sizes[master]


def transform_rect(rect, x, y, orient):
    """Place a pin shape given relative to its origin."""
    x1, y1, x2, y2 = rect
    rotation = ORIENT_ROTATIONS[orient]
    if orient.startswith("F"):
        x1, x2 = -x2, -x1
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for cx, cy in corners:
        for _ in range(rotation // 90):
            cx, cy = -cy, cx
        turned.append((cx, cy))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise LayoutError(f"no DEF file {path}")
        with open(path) as handle:
            text = handle.read()
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise LayoutError(f"{path}: no UNITS line")
        self.dbu = int(units.group(1))
        die = re.search(r"^DIEAREA (.*?);", text, re.M)
        if not die:
            raise LayoutError(f"{path}: no DIEAREA line")
        points = [(int(a) / self.dbu, int(b) / self.dbu) for a, b in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
        self.die = points
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x) * int(step_x) / self.dbu))
        self.vias = {}
        for name, body in self._section(text, "VIAS"):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                self.vias[name] = list(layers.groups())
            else:
                self.vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", body)))
        self.components = {}
        for name, body in self._section(text, "COMPONENTS"):
            words = body.split()
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if placement:
                status, x, y, orient = placement.groups()
                location = (int(x) / self.dbu, int(y) / self.dbu)
            else:
                status, location, orient = "UNPLACED", None, "N"
            self.components[name] = {"master": words[0], "status": status, "location": location, "orient": orient}
        self.pins = {}
        for name, body in self._section(text, "PINS"):
            net = re.search(r"\+ NET (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            pin = {"net": net.group(1) if net else None, "direction": direction.group(1) if direction else None,
                   "special": "+ SPECIAL" in body, "layer": None, "rect": None}
            if layer and placement:
                rect = tuple(int(value) for value in layer.groups()[1:])
                x, y = int(placement.group(2)), int(placement.group(3))
                placed = transform_rect(rect, x, y, placement.group(4))
                pin["layer"] = layer.group(1)
                pin["rect"] = tuple(value / self.dbu for value in placed)
            self.pins[name] = pin
        self.nets = {}
        self.net_layers = {}
        for name, body in self._section(text, "NETS"):
            head, _, _ = body.partition("+")
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body):
                self.net_layers[name] = self._route_layers(body)
        self.special_nets = {name for name, body in self._section(text, "SPECIALNETS")}

    @staticmethod
    def _section(text, keyword):
        section = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", text, re.M | re.S)
        if not section:
            if keyword in ("VIAS", "SPECIALNETS"):
                return []
            raise LayoutError(f"no {keyword} section")
        entries = []
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            name, _, body = entry.partition(" ")
            entries.append((name.strip(), body))
        return entries

    def _route_layers(self, body):
        layers = set()
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", body)[1:]:
            words = statement.split()
            if words:
                layers.add(("wire", words[0]))
            for word in words[1:]:
                if word in ("+", ";"):
                    break
                if not word.startswith("(") and not word.startswith(")") and not re.match(r"^-?\d+$|^\*$", word):
                    layers.add(("via", word))
        return layers

    def component_rect(self, name, lef):
        component = self.components[name]
        width, height = lef.size(component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def polygon_area(self):
        area = 0.0
        for index, (x1, y1) in enumerate(self.die):
            x2, y2 = self.die[(index + 1) % len(self.die)]
            area += x1 * y2 - x2 * y1
        return abs(area) / 2

    def polygon_perimeter(self):
        length = 0.0
        for index, (x1, y1) in enumerate(self.die):
            x2, y2 = self.die[(index + 1) % len(self.die)]
            length += abs(x2 - x1) + abs(y2 - y1)
        return length

    def edges(self):
        """Each edge of the outline as (side, start, end): west, east, south, north or notch."""
        xs = [point[0] for point in self.die]
        ys = [point[1] for point in self.die]
        sides = []
        for index, start in enumerate(self.die):
            end = self.die[(index + 1) % len(self.die)]
            if start[0] == end[0] == min(xs):
                side = "west"
            elif start[0] == end[0] == max(xs):
                side = "east"
            elif start[1] == end[1] == min(ys):
                side = "south"
            elif start[1] == end[1] == max(ys):
                side = "north"
            else:
                side = "notch"
            sides.append((side, start, end))
        return sides

    def loads_and_drivers(self, lef):
        """For each net, its driving pins and its loading pins, as (instance, pin) with PIN for ports."""
        drivers = {}
        loads = {}
        for net, connections in self.nets.items():
            driving = []
            loading = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = self.pins.get(pin, {})
                    (driving if port.get("direction") == "INPUT" else loading).append((instance, pin))
                    continue
                master = self.components[instance]["master"]
                direction = lef.direction(master, pin)
                if direction == "OUTPUT":
                    driving.append((instance, pin))
                elif direction == "INPUT":
                    loading.append((instance, pin))
            drivers[net] = driving
            loads[net] = loading
        return drivers, loads

    def instance_nets(self):
        """For each instance, its pins and their nets."""
        pins = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    pins.setdefault(instance, {})[pin] = net
        return pins


def lef_paths(settings):
    return [settings["tech_lef"]] + tcl_list(settings["cell_lefs"])
