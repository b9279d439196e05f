#!/usr/bin/env python3
# Unit picture of a placed block

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# Units, in legend order
# An instance takes the first unit whose pattern matches the start of its name. Synthesis lifts the row
# rotation and source row-group select muxes out of their modules, so they carry u_datapath alone. Top-level
# cells of the synthesized netlist (_123_, idle$_DFF_P_) are the port registers.
UNITS = [
    ("Gather buffer", "#ff8c1a", [r"u_plane_gather\."], None),
    ("Bank wrappers", "#fff0c8", [r"u_bank\d+\."], None),
    ("Column alignment", "#3cb44b", [r"u_datapath\.pair\[\d+\]\.u_align\."], None),
    ("Rotation, source select", "#9b4dff", [r"u_datapath\.lane_block\[\d+\]\.u_row_rotate\.",
                                            r"u_datapath\.[^.]+$", r"u_datapath\.u_s0_gate\."], None),
    ("SATD lane 0", "#1e56c8", [r"u_datapath\.lane_block\[0\]\.u_satd_lane\."], "0"),
    ("SATD lane 1", "#4f8ff0", [r"u_datapath\.lane_block\[1\]\.u_satd_lane\."], "1"),
    ("SATD lane 2", "#86c0ff", [r"u_datapath\.lane_block\[2\]\.u_satd_lane\."], "2"),
    ("SATD lane 3", "#c4e2ff", [r"u_datapath\.lane_block\[3\]\.u_satd_lane\."], "3"),
    ("Winner select", "#e6194b", [r"u_datapath\.u_accumulate\."], None),
    ("Source array", "#f032e6", [r"u_datapath\.u_source_array\."], None),
    ("Source control", "#ffa3d7", [r"u_source_ctrl\.", r"u_source_ram\."], None),
    ("Candidate generator", "#ffe119", [r"u_cand_gen\."], None),
    ("History list", "#2ec4b6", [r"u_history\."], None),
    ("Issue, queues, ports", "#a9e34b", [r"u_issue\.", r"u_desc_queue\.", r"u_result_queue\.", r"u_reset_sync\.",
                                         r"_\d+_$", r"[^.]+\$"], None),
    ("APB, counters", "#b5835a", [r"u_apb\.", r"u_apb_reset_sync\.", r"u_counters\."], None),
]
LANE_LEGEND = "SATD lanes 0 to 3"
FLOW_LABEL = "Added by the flow"
FLOW_COLOUR = "#8c8c8c"

# Kinds of flow-added cells, for the report only
FLOW_KINDS = [
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|load_slew|wire|split|max_length)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("clock tree", r"clkbuf_|clkload\d+$"),
    ("scan enable tree", r"scan_en_tree_"),
    ("remapped logic", r"remap\d+$"),
]

# Spare cells are marked by a ring round each cluster, and decap cells are drawn beneath the units
SPARE_PATTERN = r"spare_(\d+)_"
SPARE_LABEL = "Spare cell cluster"
SPARE_COLOUR = (255, 255, 255)
SPARE_RING_UM = 2.5
DECAP_PATTERN = r"DECAP"
DECAP_LABEL = "Decap cells"
DECAP_COLOUR = (70, 110, 112)
DECAP_BRIGHT = (255, 140, 26)
PHYSICAL_LOGIC = "#6e7b8b"

MACRO_LABELS = [(r"u_bank(\d+)\.", "bank {0}"), (r"u_source_ram\.", "source")]
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST"}

PAGE = (255, 255, 255)
CORE = (28, 28, 28)
MACRO_FILL = (52, 66, 82)
LINE = (235, 235, 235)
INK = (20, 20, 20)


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    units = 1000
    die = None
    components = []
    with open(path) as design:
        section = None
        statement = []
        for line in design:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                components.append(parse_component(statement))
                statement = []
    if die is None or not components:
        sys.exit(f"unit_picture: no DIEAREA or no COMPONENTS in {path}")
    return units, die, components


def parse_component(words):
    name = re.sub(r"\\(.)", r"\1", words[1])
    master = words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words[3:]:
            index = words.index(status, 3)
            return name, master, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return name, master, None, None, None


def classify(name):
    for index, (_, _, patterns, _) in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in patterns):
            return index
    return None


def flow_kind(name):
    for kind, pattern in FLOW_KINDS:
        if re.match(pattern, name):
            return kind
    return "other: " + re.sub(r"\d+", "#", name)


def middle(region):
    centres = numpy.array([[polygon.bbox().center().x, polygon.bbox().center().y] for polygon in region.each()])
    return numpy.median(centres, axis=0)


def text_region(text, x, y, height, rotate=False):
    # Scale the built-in font so that capitals stand height database units tall
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, height / 700.0)
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    return glyphs.moved(x, y)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with its cells coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files giving the cell sizes")
    parser.add_argument("--width", type=int, default=520, help="picture width in pixels")
    parser.add_argument("--physical", action="store_true",
                        help="draw every unit in grey, so that the decap cells and spare clusters stand out")
    args = parser.parse_args()

    # Read the cells and the design
    masters = read_lefs(args.lef)
    units, die, components = read_def(args.def_file)
    print(f"unit_picture: {len(components)} components, {len(masters)} masters")

    # Sort the instances into units, flow-added cells and macros
    regions = [db.Region() for _ in UNITS]
    counts = [0] * len(UNITS)
    flow_region = db.Region()
    flow_counts = {}
    macros = []
    unknown = {}
    unplaced = 0
    spare_clusters = {}
    spare_count = 0
    decap_region = db.Region()
    decap_count = 0
    for name, master, x, y, orient in components:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"unit_picture: no LEF size for {master} ({name})")
        cell = masters[master]
        is_decap = re.match(DECAP_PATTERN, master) is not None
        if cell["class"] in SKIPPED_CLASSES and not is_decap:
            continue
        if x is None:
            unplaced += 1
            continue
        width, height = (round(size * units) for size in cell["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if cell["class"].startswith("BLOCK"):
            macros.append((name, box))
            continue
        if is_decap:
            decap_region.insert(box)
            decap_count += 1
            continue
        spare = re.match(SPARE_PATTERN, name)
        if spare:
            spare_clusters[spare.group(1)] = spare_clusters.get(spare.group(1), db.Box()) + box
            spare_count += 1
            continue
        unit = classify(name)
        if unit is not None:
            regions[unit].insert(box)
            counts[unit] += 1
        elif "." in name:
            unknown[name.split(".")[0]] = unknown.get(name.split(".")[0], 0) + 1
        else:
            flow_region.insert(box)
            kind = flow_kind(name)
            flow_counts[kind] = flow_counts.get(kind, 0) + 1
    for prefix, count in sorted(unknown.items()):
        print(f"unit_picture: {count} cells under {prefix} match no unit")
    empty = [label for (label, _, _, _), count in zip(UNITS, counts) if count == 0]
    for label in empty:
        print(f"unit_picture: no cell matches the unit {label}")
    if unknown or empty:
        sys.exit("unit_picture: FAIL, the unit table does not fit this design")
    if unplaced:
        print(f"unit_picture: {unplaced} unplaced cells left out")

    # Report the sorting
    for (label, _, _, _), count, region in zip(UNITS, counts, regions):
        x, y = middle(region) / units
        print(f"unit_picture: {label:23s} {count:6d} cells {region.area() / units / units:9.1f} um2,"
              f" median cell at ({x:.0f}, {y:.0f}) um")
    for kind, count in sorted(flow_counts.items()):
        print(f"unit_picture: flow, {kind:22s} {count:6d} cells")
    flow_area = flow_region.area() / units / units
    print(f"unit_picture: {FLOW_LABEL:23s} {sum(flow_counts.values()):6d} cells {flow_area:9.1f} um2")
    print(f"unit_picture: {len(macros)} macros")
    if spare_count:
        print(f"unit_picture: {spare_count} spare cells in {len(spare_clusters)} clusters")
    if decap_count:
        print(f"unit_picture: {decap_count} decap cells, {decap_region.area() / units / units:.1f} um2")

    # Lay out the legend, with the lanes on one line
    entries = []
    if args.physical:
        regions = [sum(regions, db.Region()) + flow_region]
        flow_region = db.Region()
    for label, hex_colour, _, tag in ([("Logic cells", PHYSICAL_LOGIC, None, None)] if args.physical else UNITS):
        if tag is None:
            entries.append((label, [colour(hex_colour)]))
        elif entries and entries[-1][0] == LANE_LEGEND:
            entries[-1][1].append(colour(hex_colour))
        else:
            entries.append((LANE_LEGEND, [colour(hex_colour)]))
    if not args.physical:
        entries.append((FLOW_LABEL, [colour(FLOW_COLOUR)]))
    if decap_count:
        entries.append((DECAP_LABEL, [DECAP_BRIGHT if args.physical else DECAP_COLOUR]))
    if spare_count:
        entries.append((SPARE_LABEL, [SPARE_COLOUR]))
    entries.append(("SRAM macro", [MACRO_FILL]))
    glyph_width = max(text_region(label, 0, 0, 900).bbox().width() for label, _ in entries) / 100.0
    legend_width = int(6 * max(len(swatches) for _, swatches in entries) + 4 + glyph_width) + 24
    legend_height = 16 * len(entries) + 24

    # Set the raster
    # A pixel is a whole number of database units, so the die keeps its proportions exactly. The legend
    # goes into the notch of an L when it fits there, else beside the die.
    outline = db.Polygon([db.Point(x, y) for x, y in die]) if len(die) > 2 else db.Polygon(db.Box(*die[0], *die[1]))
    die_region = db.Region(outline)
    frame = outline.bbox()
    margin = 8
    pixel = -(-max(frame.width(), frame.height()) // (args.width - 2 * margin))
    columns = -(-frame.width() // pixel) + 2 * margin
    rows = -(-frame.height() // pixel) + 2 * margin
    origin = db.Point(frame.left - margin * pixel, frame.bottom - margin * pixel)
    notches = [polygon.bbox() for polygon in (db.Region(frame) - die_region).each()]
    notches = [box for box in notches if box.top == frame.top and box.right == frame.right and
               box.width() >= legend_width * pixel and box.height() >= legend_height * pixel]
    if notches:
        legend_left, legend_top = notches[0].left, notches[0].top
    else:
        columns += legend_width
        rows = max(rows, legend_height + 2 * margin)
        legend_left, legend_top = frame.right + margin * pixel, origin.y + (rows - margin) * pixel

    def cover(region):
        area = region.merged().rasterize(origin, db.Vector(pixel, pixel), columns, rows)
        return numpy.array(area)[::-1] / float(pixel * pixel)

    def paint(image, region, rgb):
        share = numpy.clip(cover(region), 0.0, 1.0)[..., None]
        image[:] = image * (1.0 - share) + numpy.array(rgb, dtype=float) * share

    # Paint the page and the core
    image = numpy.empty((rows, columns, 3))
    image[:] = PAGE
    paint(image, db.Region(outline), CORE)
    paint(image, decap_region, DECAP_COLOUR)

    # Paint each pixel in the mean colour of its cells, at full strength from half cover
    weight = numpy.zeros((rows, columns))
    blend = numpy.zeros((rows, columns, 3))
    unit_colours = [PHYSICAL_LOGIC] if args.physical else [hex_colour for _, hex_colour, _, _ in UNITS]
    layers = [(region, colour(hex_colour)) for region, hex_colour in zip(regions, unit_colours)]
    if args.physical:
        layers.append((decap_region, DECAP_BRIGHT))
    for region, rgb in layers + [(flow_region, colour(FLOW_COLOUR))]:
        share = cover(region)
        weight += share
        blend += share[..., None] * numpy.array(rgb, dtype=float)
    filled = weight > 0
    blend[filled] /= weight[filled][:, None]
    strength = numpy.clip(2.0 * weight, 0.0, 1.0)[..., None]
    image[:] = image * (1.0 - strength) + blend * strength

    # Ring each spare cluster
    ring = int(SPARE_RING_UM * units)
    for box in spare_clusters.values():
        outer = box.enlarged(ring, ring)
        paint(image, db.Region(outer) - db.Region(outer.enlarged(-max(pixel, ring // 3), -max(pixel, ring // 3))), SPARE_COLOUR)
        paint(image, db.Region(box), SPARE_COLOUR)

    # Number the lanes at the middle of their cells
    for region, (_, hex_colour, _, tag) in zip(regions, [] if args.physical else UNITS):
        if tag is None:
            continue
        x, y = middle(region)
        rgb = colour(hex_colour)
        ink = INK if 0.3 * rgb[0] + 0.59 * rgb[1] + 0.11 * rgb[2] > 128 else LINE
        glyphs = text_region(tag, 0, 0, 12 * pixel)
        centre = glyphs.bbox().center()
        paint(image, glyphs.moved(int(x) - centre.x, int(y) - centre.y), ink)

    # Outline and label the macros
    for name, box in macros:
        paint(image, db.Region(box), MACRO_FILL)
        paint(image, db.Region(box) - db.Region(box.enlarged(-pixel, -pixel)), LINE)
        label = name.split(".")[0]
        for pattern, text in MACRO_LABELS:
            found = re.match(pattern, name)
            if found:
                label = text.format(*found.groups())
        upright = box.height() > 2 * box.width()
        room = (box.height() if upright else box.width()) - 4 * pixel
        glyphs = text_region(label, 0, 0, min(9 * pixel, room * 7 // (6 * len(label))), rotate=upright)
        centre = box.center() - glyphs.bbox().center()
        paint(image, glyphs.moved(centre.x, centre.y), LINE)

    # Outline the die
    paint(image, die_region - die_region.sized(-max(1, pixel // 2)), INK)

    # Draw the legend
    left, top = legend_left + 12 * pixel, legend_top - 12 * pixel
    for row, (label, swatches) in enumerate(entries):
        y = top - (row + 1) * 16 * pixel
        if len(swatches) == 1:
            swatch = db.Box(left, y, left + 10 * pixel, y + 10 * pixel)
            paint(image, db.Region(swatch.enlarged(pixel, pixel)), INK)
            paint(image, db.Region(swatch), swatches[0])
            offset = 14 * pixel
        else:
            for index, rgb in enumerate(swatches):
                paint(image, db.Region(db.Box(left + index * 6 * pixel, y, left + (index + 1) * 6 * pixel,
                                              y + 10 * pixel)), rgb)
            offset = (6 * len(swatches) + 4) * pixel
        paint(image, text_region(label, left + offset, y + pixel, 9 * pixel), INK)

    # Write the PNG
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(args.png_file, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"unit_picture: wrote {args.png_file}, {columns} x {rows} pixels of {pixel / units:.3f} um")


if __name__ == "__main__":
    main()
