#!/usr/bin/env python3
# Congestion map of the global route

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Def, Lef, LayoutError  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = 4.0

PAGE = (255, 255, 255)
DIE_LINE = (0, 0, 0)
MACRO_LINE = (150, 150, 150)
INK = (20, 20, 20)

# Colour stops by usage, red from 100% up
STOPS = [
    (0.0, (16, 24, 96)),
    (0.5, (30, 160, 70)),
    (0.8, (240, 215, 40)),
    (1.0, (215, 30, 30)),
]

# Digits for the legend, five rows of three pixels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "8": ["111", "101", "111", "101", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


def fail(message):
    print(f"congestion_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_routing_layers(path):
    """Direction and pitch in um of each routing layer in the tech LEF; pitch None where it gives none."""
    if not os.path.isfile(path):
        fail(f"no tech LEF {path}")
    layers = {}
    layer = None
    quoted = False
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0]
            # Skip the LEF58 property strings, whose rules carry PITCH and END words of their own
            if quoted or '"' in text:
                quoted ^= text.count('"') % 2 == 1
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None, "pitch": None}
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif layer and words[0] == "PITCH":
                layer["pitch"] = [float(word) for word in words[1:] if word != ";"]
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                if layer["type"] == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
    return layers


def track_pitches(def_path, dbu):
    """Mean pitch in um of each layer's tracks in the DEF, per axis of the track lines."""
    counts = collections.defaultdict(int)
    spans = {}
    pattern = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if not match:
                continue
            axis, start, count, step, layer = match.groups()
            start, count, step = int(start), int(count), int(step)
            key = (layer, axis)
            counts[key] += count
            low, high = spans.get(key, (start, start))
            spans[key] = (min(low, start), max(high, start + (count - 1) * step))
    pitches = {}
    for key, count in counts.items():
        low, high = spans[key]
        if count > 1 and high > low:
            pitches[key] = (high - low) / (count - 1) / dbu
    return pitches


def read_guides(path, layer_index, known_layers, dbu_box):
    """The guide rectangles on the counted layers, as columns of net, layer, x1, y1, x2, y2 in database units."""
    if not os.path.isfile(path):
        fail(f"no guide file {path}")
    x_low, y_low, x_high, y_high = dbu_box
    columns = [[] for _ in range(6)]
    net_count = 0
    net = None
    inside = False
    skipped = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if not inside:
                if net is None:
                    if len(words) != 1 or words[0] in "()":
                        fail(f"{where}: expected a net name, read {line.strip()!r}")
                    net = words[0]
                elif words == ["("]:
                    inside = True
                else:
                    fail(f"{where}: expected '(' after net {net}, read {line.strip()!r}")
                continue
            if words == [")"]:
                net = None
                inside = False
                net_count += 1
                continue
            if len(words) != 5:
                fail(f"{where}: expected x1 y1 x2 y2 layer in net {net}, read {line.strip()!r}")
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                fail(f"{where}: bad coordinates in net {net}: {line.strip()!r}")
            if x2 <= x1 or y2 <= y1 or x1 < x_low or y1 < y_low or x2 > x_high or y2 > y_high:
                fail(f"{where}: rectangle of net {net} is empty or leaves the die: {line.strip()!r}")
            layer = words[4]
            if layer not in known_layers:
                fail(f"{where}: net {net} has a guide on {layer!r}, which is no routing layer of the tech LEF")
            if layer not in layer_index:
                skipped[layer] += 1
                continue
            for column, value in zip(columns, (net_count, layer_index[layer], x1, y1, x2, y2)):
                column.append(value)
    if net is not None:
        fail(f"{path}: ends inside net {net}, the file looks cut short")
    if net_count == 0:
        fail(f"{path}: no nets")
    return net_count, [numpy.array(column, dtype=numpy.int64) for column in columns], skipped


def infer_gcell(x1, y1, x2, y2):
    """The commonest short side of the guide rectangles, which is one gcell."""
    if len(x1) == 0:
        fail("no guide rectangles on the counted layers")
    sides, counts = numpy.unique(numpy.minimum(x2 - x1, y2 - y1), return_counts=True)
    return int(sides[numpy.argmax(counts)])


def inside_polygon(points, xs, ys):
    """Even-odd test of each (x, y) against a rectilinear outline."""
    inside = numpy.zeros(numpy.broadcast(xs, ys).shape, dtype=bool)
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 != x2:
            continue
        low, high = min(y1, y2), max(y1, y2)
        crosses = (ys >= low) & (ys < high) & (xs < x1)
        inside ^= crosses
    return inside


def colour_map(usage):
    """RGB of each usage ratio along the colour stops."""
    values = numpy.clip(usage, 0.0, 1.0)
    channels = []
    for channel in range(3):
        stops = [stop for stop, _ in STOPS]
        levels = [colour[channel] for _, colour in STOPS]
        channels.append(numpy.interp(values, stops, levels))
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw_box(image, x1, y1, x2, y2, colour, width=1):
    rows, columns, _ = image.shape
    x1, x2 = max(0, x1), min(columns - 1, x2)
    y1, y2 = max(0, y1), min(rows - 1, y2)
    image[y1:y1 + width, x1:x2 + 1] = colour
    image[y2 - width + 1:y2 + 1, x1:x2 + 1] = colour
    image[y1:y2 + 1, x1:x1 + width] = colour
    image[y1:y2 + 1, x2 - width + 1:x2 + 1] = colour


def draw_text(image, text, x, y, size, colour):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 4 * size


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route's guides")
    parser.add_argument("def_file")
    parser.add_argument("guide_file")
    parser.add_argument("tech_lef")
    parser.add_argument("png_file")
    parser.add_argument("--gcell", type=float, help="gcell side in um, else the guides' own")
    parser.add_argument("--lef", nargs="+", help="macro LEFs, else <master>.lef beside the tech LEF")
    args = parser.parse_args()

    # Check the inputs
    for path in (args.def_file, args.guide_file, args.tech_lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    out_dir = os.path.dirname(os.path.abspath(args.png_file))
    if not os.path.isdir(out_dir):
        fail(f"no folder {out_dir} for the picture")
    if args.gcell is not None and args.gcell <= 0:
        fail(f"--gcell {args.gcell} is not a size")

    # Read the layers
    print(f"congestion_map: reading {args.tech_lef}")
    routing = read_routing_layers(args.tech_lef)
    for name in LAYERS:
        if name not in routing or routing[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{args.tech_lef}: no routing layer {name} with a direction")

    # Read the die and the macros
    print(f"congestion_map: reading {args.def_file}")
    try:
        design = Def(args.def_file)
    except LayoutError as error:
        fail(str(error))
    dbu = design.dbu
    masters = {component["master"] for component in design.components.values()}
    lef_paths = args.lef
    if not lef_paths:
        lef_dir = os.path.dirname(os.path.abspath(args.tech_lef))
        lef_paths = sorted(os.path.join(lef_dir, f"{master}.lef") for master in masters
                           if os.path.isfile(os.path.join(lef_dir, f"{master}.lef")))
    try:
        lef = Lef(lef_paths)
        macros = [(name, design.component_rect(name, lef)) for name, component in sorted(design.components.items())
                  if component["master"] in lef.blocks and component["location"] is not None]
    except LayoutError as error:
        fail(str(error))
    print(f"congestion_map: {len(macros)} macros from {', '.join(os.path.basename(path) for path in lef_paths) or 'no LEF'}")

    # Take each layer's pitch across its wires
    # A LEF PITCH of two values gives X then Y, and a horizontal layer's wires stand apart along Y. The
    # DEF's tracks are read too, only to flag a layer whose tracks lie at another pitch.
    tracks = track_pitches(args.def_file, dbu)
    pitches = {}
    for name in LAYERS:
        layer = routing[name]
        axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
        track_pitch = tracks.get((name, axis))
        if layer["pitch"]:
            values = layer["pitch"]
            pitch = values[1] if axis == "Y" and len(values) > 1 else values[0]
            source = "LEF"
        elif track_pitch:
            pitch = track_pitch
            source = "DEF tracks, none in the LEF"
        else:
            fail(f"{name} has no pitch in {args.tech_lef} and no {axis} tracks in {args.def_file}")
        pitches[name] = pitch
        note = ""
        if track_pitch and abs(track_pitch - pitch) > 0.02 * pitch:
            share = abs(track_pitch / pitch - 1)
            side = "over" if track_pitch > pitch else "under"
            note = (f"; its DEF tracks stand {track_pitch:.4f} um apart, so its capacity is counted"
                    f" {100 * share:.0f}% {side} them")
        print(f"congestion_map: {name} {layer['direction'].lower()}, pitch {pitch:.4f} um ({source}){note}")

    # Read the guides
    xs = [point[0] for point in design.die]
    ys = [point[1] for point in design.die]
    box = [round(value * dbu) for value in (min(xs), min(ys), max(xs), max(ys))]
    print(f"congestion_map: reading {args.guide_file}")
    layer_index = {name: index for index, name in enumerate(LAYERS)}
    net_count, (net_ids, layer_ids, x1, y1, x2, y2), skipped = read_guides(args.guide_file, layer_index, routing, box)
    rect_count = len(net_ids)
    left_out = ", ".join(f"{name} {count}" for name, count in sorted(skipped.items()))
    print(f"congestion_map: {net_count} nets, {rect_count} rectangles on {LAYERS[0]} to {LAYERS[-1]}"
          + (f" (left out: {left_out})" if left_out else ""))

    # Lay the gcell grid
    # As in the router, the last column and row take the remainder of the die, so they may be wider.
    if args.gcell is not None:
        gcell = round(args.gcell * dbu)
        source = "given"
    else:
        gcell = infer_gcell(x1, y1, x2, y2)
        source = "inferred from the guides"
    columns = max(1, (box[2] - box[0]) // gcell)
    rows = max(1, (box[3] - box[1]) // gcell)
    x_edges = numpy.array([box[0] + index * gcell for index in range(columns)] + [box[2]])
    y_edges = numpy.array([box[1] + index * gcell for index in range(rows)] + [box[3]])
    print(f"congestion_map: gcell {gcell / dbu:.3f} um ({source}), grid {columns} x {rows}")

    # Count the distinct nets on each gcell and layer
    # Each rectangle is spread into its gcells, keyed by net as well, so that a net whose guides overlap
    # on a gcell counts once there.
    cells = len(LAYERS) * rows * columns
    first_x = numpy.minimum((x1 - box[0]) // gcell, columns - 1)
    last_x = numpy.minimum(-(-(x2 - box[0]) // gcell) - 1, columns - 1)
    first_y = numpy.minimum((y1 - box[1]) // gcell, rows - 1)
    last_y = numpy.minimum(-(-(y2 - box[1]) // gcell) - 1, rows - 1)
    spans_x = last_x - first_x + 1
    sizes = spans_x * (last_y - first_y + 1)
    starts = numpy.cumsum(sizes) - sizes
    offsets = numpy.arange(int(sizes.sum()), dtype=numpy.int64) - numpy.repeat(starts, sizes)
    grid_x = numpy.repeat(first_x, sizes) + offsets % numpy.repeat(spans_x, sizes)
    grid_y = numpy.repeat(first_y, sizes) + offsets // numpy.repeat(spans_x, sizes)
    cell = (numpy.repeat(layer_ids, sizes) * rows + grid_y) * columns + grid_x
    keys = numpy.unique(numpy.repeat(net_ids, sizes) * cells + cell)
    demand = numpy.bincount(keys % cells, minlength=cells).reshape(len(LAYERS), rows, columns)

    # Count each layer's tracks across each gcell
    widths = numpy.diff(x_edges) / dbu
    heights = numpy.diff(y_edges) / dbu
    usage = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        used = numpy.zeros((rows, columns))
        capacity = numpy.zeros((rows, columns))
        for index, name in enumerate(LAYERS):
            if routing[name]["direction"] != direction:
                continue
            # Horizontal tracks cross a gcell's height, vertical ones its width
            span = heights[:, None] if direction == "HORIZONTAL" else widths[None, :]
            capacity += numpy.broadcast_to(span / pitches[name], (rows, columns))
            used += demand[index]
        usage[direction] = used / capacity
    horizontal = usage["HORIZONTAL"]
    vertical = usage["VERTICAL"]
    worst = numpy.maximum(horizontal, vertical)

    # Keep the gcells inside the outline
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2 / dbu
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2 / dbu
    inside = inside_polygon(design.die, centre_x[None, :], centre_y[:, None])
    inside_count = int(inside.sum())

    # Paint the gcells
    die_width = (box[2] - box[0]) / dbu
    die_height = (box[3] - box[1]) / dbu
    margin = 8
    legend = 40
    map_columns = int(round(die_width * SCALE))
    map_rows = int(round(die_height * SCALE))
    image = numpy.full((map_rows + 2 * margin + legend, map_columns + 2 * margin, 3), PAGE, dtype=numpy.uint8)
    pixel_x = box[0] + (numpy.arange(map_columns) + 0.5) / SCALE * dbu
    pixel_y = box[3] - (numpy.arange(map_rows) + 0.5) / SCALE * dbu
    column_of = numpy.clip(numpy.searchsorted(x_edges, pixel_x, side="right") - 1, 0, columns - 1)
    row_of = numpy.clip(numpy.searchsorted(y_edges, pixel_y, side="right") - 1, 0, rows - 1)
    painted = colour_map(worst)[row_of[:, None], column_of[None, :]]
    keep = inside[row_of[:, None], column_of[None, :]]
    region = image[margin:margin + map_rows, margin:margin + map_columns]
    region[keep] = painted[keep]

    # Outline the macros and the die
    def to_pixel(x, y):
        return (margin + int(round((x - box[0] / dbu) * SCALE)),
                margin + int(round((box[3] / dbu - y) * SCALE)))

    for _, (x1, y1, x2, y2) in macros:
        left, top = to_pixel(x1, y2)
        right, bottom = to_pixel(x2, y1)
        draw_box(image, left, top, right - 1, bottom - 1, MACRO_LINE, 2)
    for index, (x1, y1) in enumerate(design.die):
        x2, y2 = design.die[(index + 1) % len(design.die)]
        left, top = to_pixel(min(x1, x2), max(y1, y2))
        right, bottom = to_pixel(max(x1, x2), min(y1, y2))
        image[max(top - 1, 0):bottom + 1, max(left - 1, 0):right + 1] = DIE_LINE

    # Draw the legend, 0% to 100%
    bar_top = margin + map_rows + 10
    bar_left = margin
    bar_width = min(400, map_columns)
    ramp = colour_map(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 10, bar_left:bar_left + bar_width] = ramp[None, :, :]
    for share in (0.0, 0.5, 0.8, 1.0):
        tick = bar_left + int(round(share * (bar_width - 1)))
        image[bar_top + 10:bar_top + 14, tick] = INK
        label = f"{int(share * 100)}%"
        draw_text(image, label, min(tick, bar_left + bar_width - 8 * len(label)), bar_top + 16, 2, INK)
    write_png(args.png_file, image)
    print(f"congestion_map: wrote {args.png_file}, {image.shape[1]} x {image.shape[0]} pixels, {SCALE:g} pixels a um")

    # Report the busiest gcells and the spread
    print("congestion_map: usage counts the nets' route guides on each gcell against the tracks crossing it;"
          " routing blockages, macro obstructions and the supply straps are left out, so usage over macros"
          " and straps is understated")
    order = numpy.argsort(numpy.where(inside, worst, -1.0), axis=None)[::-1][:10]
    print("congestion_map: ten most used gcells (lower left to upper right, um):")
    for rank, flat in enumerate(order, 1):
        row, column = divmod(int(flat), columns)
        direction = "H" if horizontal[row, column] >= vertical[row, column] else "V"
        print(f"congestion_map:   {rank:2d}. ({x_edges[column] / dbu:7.2f}, {y_edges[row] / dbu:7.2f})"
              f" ({x_edges[column + 1] / dbu:7.2f}, {y_edges[row + 1] / dbu:7.2f})"
              f" {100 * worst[row, column]:5.0f}% {direction}"
              f" (H {100 * horizontal[row, column]:.0f}%, V {100 * vertical[row, column]:.0f}%)")
    for limit in (0.8, 1.0):
        count = int((worst[inside] > limit).sum())
        print(f"congestion_map: {count} of {inside_count} gcells ({100 * count / inside_count:.2f}%)"
              f" above {100 * limit:.0f}%")
    for direction, values in (("horizontal", horizontal), ("vertical", vertical)):
        levels = numpy.percentile(values[inside], [50, 90, 99, 99.9])
        print(f"congestion_map: {direction} usage percentiles: 50th {100 * levels[0]:.1f}%,"
              f" 90th {100 * levels[1]:.1f}%, 99th {100 * levels[2]:.1f}%, 99.9th {100 * levels[3]:.1f}%,"
              f" max {100 * values[inside].max():.1f}%")


if __name__ == "__main__":
    main()
