#!/usr/bin/env python3
"""Metal change pictures."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

PAGE = (255, 255, 255)
CORE = (40, 40, 40)
CELL = (92, 92, 92)
MACRO = (60, 74, 92)
OTHER_WIRE = (130, 130, 130)
KEPT_WIRE = (40, 170, 170)
SPARE_FREE = (200, 200, 200)
SPARE_USED = (255, 255, 255)
INK = (20, 20, 20)
LAYER_COLOURS = {
    "M1": (120, 120, 255), "M2": (0, 200, 255), "M3": (60, 220, 60), "M4": (255, 230, 0),
    "M5": (255, 140, 0), "M6": (255, 60, 60), "M7": (255, 0, 200),
}
VIA_SIZE_UM = 0.036


def read_tech(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    return widths


def read_lefs(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def parse_wiring(statement):
    """Yield (layer, points, via, patches) for each path of a net's regular wiring."""
    for part in re.split(r"\+ ROUTED | NEW ", statement)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        rects = []
        via = None
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                close = words.index(")", index)
                x1, y1, x2, y2 = (int(word) for word in words[index + 2:close])
                last = points[-1] if points else (0, 0)
                rects.append(db.Box(last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index = close + 1
            elif words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif words[index] in ("+", ";"):
                break
            elif re.match(r"^(VIA|via)", words[index]):
                via = words[index]
                index += 1
            else:
                index += 1
        yield layer, points, via, rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="the touched nets")
    parser.add_argument("--spares", required=True, help="the change's table of used spares")
    parser.add_argument("--base", required=True, help="DEF before the change, whose wiring the touched nets may keep")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", required=True, help="picture of the whole block")
    parser.add_argument("--close", required=True, help="close picture of the used spares")
    parser.add_argument("--margin", type=float, default=6.0, help="um round the used spares in the close picture")
    args = parser.parse_args()

    widths = read_tech(args.tech)
    sizes = read_lefs(args.lef)
    plan = [line.split() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    touched = {row[0] for row in plan}
    sources = touched | {row[1] for row in plan if len(row) > 1 and row[1] != "-"}
    used = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}

    # Read the components, the die and every net's wiring
    lines = open(args.def_file).read().splitlines()
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS")))
    die_numbers = [int(word) for word in next(line for line in lines if line.startswith("DIEAREA")).split()
                   if word.lstrip("-").isdigit()]
    die = db.Polygon([db.Point(x, y) for x, y in zip(die_numbers[0::2], die_numbers[1::2])])
    section = {name: (next(i for i, line in enumerate(lines) if line.startswith(name + " ")),
                      next(i for i, line in enumerate(lines) if line.startswith("END " + name)))
               for name in ("COMPONENTS", "NETS")}

    cells = db.Region()
    macros = db.Region()
    spare_boxes = {}
    for statement in statements(lines[section["COMPONENTS"][0] + 1:section["COMPONENTS"][1]]):
        words = statement.split()
        name = re.sub(r"\\(.)", r"\1", words[1])
        if words[2] not in sizes or "PLACED" not in words and "FIXED" not in words:
            continue
        index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        width, height = (int(round(value * units)) for value in sizes[words[2]])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if re.match(r"spare_\d+_", name):
            spare_boxes[name] = box
        elif words[2].startswith("fakeram"):
            macros.insert(box)
        elif not re.match(r"(FILLER|DECAP|TAP)", words[2]):
            cells.insert(box)
    missing = used - set(spare_boxes)
    if missing:
        sys.exit(f"change_picture: FAIL, {', '.join(sorted(missing))} not in {args.def_file}")

    used_box = db.Box()
    for name in used:
        used_box += spare_boxes[name]
    margin = int(args.margin * units)
    close_frame = used_box.enlarged(margin, margin)

    # Wiring that the touched nets had before the change is kept wiring, drawn apart from the new
    base = open(args.base).read().splitlines()
    base_start = next(i for i, line in enumerate(base) if line.startswith("NETS "))
    base_end = next(i for i, line in enumerate(base) if line.startswith("END NETS"))
    old_statements = set()
    for statement in statements(base[base_start + 1:base_end]):
        if re.sub(r"\\(.)", r"\1", statement.split()[1]) in sources:
            old_statements.update(part.strip().rstrip(";").strip() for part in re.split(r"\+ ROUTED | NEW ", statement)[1:])

    new_wires = {layer: db.Region() for layer in LAYER_COLOURS}
    kept_wires = db.Region()
    other_wires = db.Region()
    found = set()
    via_half = int(VIA_SIZE_UM * units / 2)
    for statement in statements(lines[section["NETS"][0] + 1:section["NETS"][1]]):
        name = re.sub(r"\\(.)", r"\1", statement.split()[1])
        mine = name in touched
        if mine:
            found.add(name)
        texts = [part.strip().rstrip(";").strip() for part in re.split(r"\+ ROUTED | NEW ", statement)[1:]]
        for text, (layer, points, via, rects) in zip(texts, parse_wiring(statement)):
            if not mine and points and not close_frame.overlaps(db.Box(
                    min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points) + 1, max(y for _, y in points) + 1).enlarged(100, 100)):
                continue
            half = int(widths.get(layer, 0.018) * units / 2)
            shapes = db.Region()
            for rect in rects:
                shapes.insert(rect)
            if len(points) >= 2:
                path = db.Path([db.Point(x, y) for x, y in points], 2 * half, half, half)
                shapes.insert(path.polygon())
            if via and points:
                x, y = points[-1]
                shapes.insert(db.Box(x - via_half, y - via_half, x + via_half, y + via_half))
            if mine and text in old_statements:
                kept_wires.insert(shapes)
            elif mine:
                new_wires.setdefault(layer, db.Region()).insert(shapes)
            else:
                other_wires.insert(shapes)
    if found != touched:
        sys.exit(f"change_picture: FAIL, nets {', '.join(sorted(touched - found))} not in {args.def_file}")

    def draw(frame, width, path, context):
        pixel = max(1, -(-max(frame.width(), frame.height()) // width))
        columns = -(-frame.width() // pixel)
        rows = -(-frame.height() // pixel)
        origin = db.Point(frame.left, frame.bottom)
        image = numpy.empty((rows, columns, 3))
        image[:] = PAGE

        def paint(region, rgb, strength=1.0):
            area = (region & db.Region(frame)).merged().rasterize(origin, db.Vector(pixel, pixel), columns, rows)
            share = numpy.clip(numpy.array(area)[::-1] / float(pixel * pixel) * strength, 0.0, 1.0)[..., None]
            image[:] = image * (1.0 - share) + numpy.array(rgb, dtype=float) * share

        # Paint the core, cells and macros, other wires faintly in the close view, then the change on top
        paint(db.Region(die), CORE)
        paint(cells, CELL)
        paint(macros, MACRO)
        if context:
            paint(other_wires, OTHER_WIRE, 0.35)
        for name, box in spare_boxes.items():
            paint(db.Region(box), SPARE_USED if name in used else SPARE_FREE, 1.0 if name in used else 0.5)
        paint(kept_wires.sized(pixel if context else 2 * pixel), KEPT_WIRE)
        for layer, rgb in LAYER_COLOURS.items():
            region = new_wires[layer].sized(pixel if context else 2 * pixel)
            paint(region, rgb)
        if not context:
            for name in used:
                box = spare_boxes[name].enlarged(3 * pixel, 3 * pixel)
                paint(db.Region(box) - db.Region(box.enlarged(-pixel, -pixel)), SPARE_USED)

        pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))
        print(f"change_picture: wrote {path}, {columns} x {rows} pixels of {pixel / units:.3f} um")

    # Draw the whole block, then the used spares closely
    draw(die.bbox(), 900, args.block, context=False)
    draw(close_frame, 900, args.close, context=True)
    for layer, region in new_wires.items():
        if not region.is_empty():
            print(f"change_picture: {layer} {region.merged().area() / units / units:.3f} um2 of new wires")
    print(f"change_picture: {kept_wires.merged().area() / units / units:.3f} um2 of kept wires")


if __name__ == "__main__":
    main()
