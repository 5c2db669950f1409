#!/usr/bin/env python3
"""Layout picture of a routed hibiscus_prc DEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")
WIRE_START = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"}
DENSITY_GREYS = [0xe8e8e8, 0xdadada, 0xcbcbcb, 0xbcbcbc]
SANS_FONT = 2

# The view reports no text extents, so labels are laid out with this share of
# the text height per character, measured on a rendered sans label
CHARACTER_WIDTH = 0.8


class DrawError(Exception):
    pass


def step(message):
    print(f"draw_layout: {message}", flush=True)


def read_lef_sizes(directories, paths):
    sizes = {}
    classes = {}
    files = []
    for path in paths:
        if not os.path.isfile(path):
            raise DrawError(f"no LEF file {path}")
        files.append(path)
    for directory in directories:
        if not os.path.isdir(directory):
            raise DrawError(f"no LEF directory {directory}")
        found = sorted(glob.glob(os.path.join(directory, "*.lef")))
        if not found:
            raise DrawError(f"no LEF files in {directory}")
        files += found

    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and len(words) >= 2 and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise DrawError(f"{path}: unreadable SIZE of {macro}: {line.strip()}")
                size = (float(words[1]), float(words[3]))
                if macro in sizes and sizes[macro] != size:
                    raise DrawError(f"{path}: {macro} has two sizes, {sizes[macro]} and {size}")
                sizes[macro] = size
    return sizes, classes, len(files)


def statements(lines):
    """Join the lines of a DEF section into statements ending in ';'."""
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        yield " ".join(parts)


def section_lines(handle, first):
    """Lines of one section, up to its END line."""
    name = first.split()[0]
    for line in handle:
        if line.startswith("END " + name) or line.strip() == "END " + name:
            return
        yield line
    raise DrawError(f"the DEF's {name} section has no END")


def parse_component(text, scale):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise DrawError(f"unreadable component: {text.strip()[:120]}")
    name = words[1].replace("\\", "")
    place = PLACEMENT.search(text)
    if place:
        return name, words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)
    if UNPLACED.search(text):
        return name, words[2], None, None, None
    raise DrawError(f"component {name} has no placement")


def parse_wires(text, scale):
    """Shapes of one special net as (layer, box) in um, vias left out."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = None
    width = 0.0
    points = []

    def close():
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            across_x = width / 2 if x1 == x2 else 0.0
            across_y = width / 2 if y1 == y2 else 0.0
            shapes.append((layer, (min(x1, x2) - across_x, min(y1, y2) - across_y,
                                   max(x1, x2) + across_x, max(y1, y2) + across_y)))
        points.clear()

    def point(index, previous):
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) < 2:
            raise DrawError(f"unreadable point '{' '.join(tokens[index:end + 1])}'")
        coordinates = []
        for value, last in zip(values[:2], previous):
            if value == "*" and last is not None:
                coordinates.append(last)
            elif re.fullmatch(r"-?\d+", value):
                coordinates.append(int(value) / scale)
            else:
                raise DrawError(f"unreadable point '{' '.join(tokens[index:end + 1])}'")
        return tuple(coordinates), end + 1

    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""

        # Start a wire at ROUTED, FIXED, COVER, SHIELD or NEW
        if token == "NEW" or (token == "+" and following in WIRE_START):
            close()
            index += 1 if token == "NEW" else 2
            if following == "SHIELD":
                index += 1
            try:
                layer = tokens[index]
                width = int(tokens[index + 1]) / scale
            except (IndexError, ValueError):
                raise DrawError(f"unreadable wire near '{' '.join(tokens[index - 2:index + 3])}'")
            index += 2

        # Keep the wire open across its own attributes
        elif token == "+" and following in ("SHAPE", "STYLE", "MASK"):
            index += 3

        # Take a rectangle as it stands
        elif token == "+" and following == "RECT":
            close()
            layer = None
            if index + 3 >= len(tokens) or tokens[index + 3] != "(":
                raise DrawError(f"unreadable rectangle near '{' '.join(tokens[index:index + 4])}'")
            rectangle_layer = tokens[index + 2]
            first, index = point(index + 3, (None, None))
            second, index = point(index, first)
            shapes.append((rectangle_layer, (min(first[0], second[0]), min(first[1], second[1]),
                                             max(first[0], second[0]), max(first[1], second[1]))))

        elif token == "+":
            close()
            layer = None
            index += 2

        elif token == "(":
            if layer is None:
                index = tokens.index(")", index) + 1
                continue
            value, index = point(index, points[-1] if points else (None, None))
            points.append(value)
        else:
            index += 1

    close()
    return [(layer, box) for layer, box in shapes if box[0] < box[2] and box[1] < box[3]]


def read_def(path, wanted_layers):
    if not os.path.isfile(path):
        raise DrawError(f"no DEF file {path}")
    scale = None
    die = None
    components = None
    nets = None
    regions = {}
    groups = {}
    blockages = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise DrawError(f"unreadable UNITS line: {line.strip()}")
                scale = float(words[3])

            elif keyword == "DIEAREA":
                if scale is None:
                    raise DrawError("DIEAREA comes before UNITS")
                values = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise DrawError(f"the die area is not a rectangle: {line.strip()}")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))

            elif keyword == "COMPONENTS":
                if scale is None:
                    raise DrawError("COMPONENTS come before UNITS")
                components = [parse_component(text, scale)
                              for text in statements(section_lines(handle, line))]
                if len(components) != int(words[1]):
                    raise DrawError(f"COMPONENTS announces {words[1]} entries and holds {len(components)}")
                step(f"read {len(components)} components")

            elif keyword == "SPECIALNETS":
                if scale is None:
                    raise DrawError("SPECIALNETS come before UNITS")
                nets = {}
                for text in statements(section_lines(handle, line)):
                    words = text.split()
                    if len(words) < 2 or words[0] != "-":
                        raise DrawError(f"unreadable special net: {text.strip()[:120]}")
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    shapes = [shape for shape in parse_wires(text, scale) if shape[0] in wanted_layers]
                    nets[words[1]] = (use.group(1) if use else None, shapes)
                step(f"read {len(nets)} special nets")

            elif keyword == "REGIONS":
                if scale is None:
                    raise DrawError("REGIONS come before UNITS")
                for text in statements(section_lines(handle, line)):
                    words = text.split()
                    values = [int(value) / scale for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                              for value in value]
                    if len(words) < 2 or words[0] != "-" or not values or len(values) % 4:
                        raise DrawError(f"unreadable region: {text.strip()[:120]}")
                    regions[words[1]] = [(min(values[i], values[i + 2]), min(values[i + 1], values[i + 3]),
                                          max(values[i], values[i + 2]), max(values[i + 1], values[i + 3]))
                                         for i in range(0, len(values), 4)]
                step(f"read {len(regions)} regions")

            elif keyword == "BLOCKAGES":
                if scale is None:
                    raise DrawError("BLOCKAGES come before UNITS")
                for text in statements(section_lines(handle, line)):
                    if not re.match(r"\s*-\s*PLACEMENT\b", text):
                        continue
                    values = [int(value) / scale for value in re.findall(r"-?\d+", text.split("RECT", 1)[-1])]
                    if len(values) < 4:
                        raise DrawError(f"unreadable placement blockage: {text.strip()[:120]}")
                    blockages.append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
                step(f"read {len(blockages)} placement blockages")

            elif keyword == "GROUPS":
                for text in statements(section_lines(handle, line)):
                    words = text.replace(";", " ").split()
                    if len(words) < 2 or words[0] != "-":
                        raise DrawError(f"unreadable group: {text.strip()[:120]}")
                    region = re.search(r"\+\s*REGION\s+(\S+)", text)
                    members = []
                    for word in words[2:]:
                        if word == "+":
                            break
                        members.append(word.replace("\\", ""))
                    groups[words[1]] = (region.group(1) if region else None, members)
                step(f"read {len(groups)} groups")

    for name, value in [("UNITS DISTANCE MICRONS", scale), ("DIEAREA", die),
                        ("COMPONENTS", components), ("SPECIALNETS", nets)]:
        if value is None:
            raise DrawError(f"the DEF has no {name}")
    for name, (region, _) in groups.items():
        if region not in regions:
            raise DrawError(f"group {name} names no region of the DEF")
    return scale, die, components, nets, regions, groups, blockages


def component_boxes(components, sizes, classes, skip):
    cells = []
    macros = []
    skipped = 0
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        raise DrawError(f"no LEF size for {len(missing)} masters, first {', '.join(missing[:5])}")
    for name, master, x, y, orient in components:
        if x is None:
            raise DrawError(f"component {name} is not placed")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            skipped += 1
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        elif orient not in ORIENTATIONS:
            raise DrawError(f"component {name} has an unknown orientation {orient}")
        entry = (name, master, (x, y, x + width, y + height))
        if classes.get(master) in ("BLOCK", "RING", "PAD"):
            macros.append(entry)
        else:
            cells.append(entry)
    return cells, macros, skipped


def group_boxes(boxes, reach):
    """Boxes closer than reach to one another, joined into groups."""
    groups = [[box] for box in boxes]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if any(max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3]) < reach
                       for a in groups[first] for b in groups[second]):
                    groups[first] += groups.pop(second)
                    merged = True
                    break
            if merged:
                break
    return [(min(box[0] for box in group), min(box[1] for box in group),
             max(box[2] for box in group), max(box[3] for box in group), len(group))
            for group in groups]


def density_bins(boxes, area, size):
    """Share of every bin of the given size that the boxes cover."""
    columns = int((area[2] - area[0]) / size) + 1
    rows = int((area[3] - area[1]) / size) + 1
    cover = [[0.0] * columns for _ in range(rows)]
    for left, bottom, right, top in boxes:
        for row in range(max(0, int((bottom - area[1]) / size)), min(rows, int((top - area[1]) / size) + 1)):
            low = max(bottom, area[1] + row * size)
            high = min(top, area[1] + (row + 1) * size)
            if high <= low:
                continue
            for column in range(max(0, int((left - area[0]) / size)),
                                min(columns, int((right - area[0]) / size) + 1)):
                width = min(right, area[0] + (column + 1) * size) - max(left, area[0] + column * size)
                if width > 0:
                    cover[row][column] += width * (high - low)
    return [[value / (size * size) for value in row] for row in cover]


def read_used_spares(path):
    """Spares in use and the register each one takes, "-" for a gate."""
    if not os.path.isfile(path):
        raise DrawError(f"no list of spares in use {path}")
    used = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0] or not fields[1]:
            raise DrawError(f"{path}:{number}: expected spare, register and pins in three tab-separated fields")
        if fields[0] in used:
            raise DrawError(f"{path}:{number}: {fields[0]} is listed twice")
        used[fields[0]] = fields[1]
    if not used:
        raise DrawError(f"{path} lists no spare")
    return used


def short_label(name):
    label = re.sub(r"\.g_\w+(\[\d+\])", r"\1", name)
    return re.sub(r"(\.u_ram)+$", "", label)


class Picture:

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, line_width=1, dither=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, line_width, dither))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box[:4]))

    def ring(self, layer, box, width):
        outer = db.DBox(*box[:4])
        inner = outer.enlarged(-width, -width)
        shape = db.DPolygon(outer)
        shape.insert_hole(inner)
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, height, upright=False, align=db.HAlign.HAlignLeft):
        trans = db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(string, trans, height, SANS_FONT)
        label.halign = align
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def render(self, path, window, width, height, oversampling):
        view = lay.LayoutView()
        for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("apply-text-trans", "true"),
                           ("drawing-workers", "1")]:
            view.set_config(key, value)
        # The view owns the layout from here on and deletes it with itself
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line_width, dither in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = line_width
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, oversampling, 0, db.DBox(*window), False)


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF as a small PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef-dir", action="append", default=[],
                        help="folder whose LEF files give the cell and macro sizes (may repeat)")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], help="LEF files with the sizes")
    parser.add_argument("--highlight", action="append", default=[],
                        help="instance name pattern to mark (may repeat)")
    parser.add_argument("--spares", default=None,
                        help="regular expression whose first group names a spare cluster, such as '^(spare_\\d+_\\d+)_'")
    parser.add_argument("--used", default=None,
                        help="list of the spares in use (spare, register or '-', pins, tab-separated)")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--grid-layer", default="M7", help="layer of the core's power straps")
    parser.add_argument("--macro-grid-layer", default="M5", help="layer of the macros' own power grid")
    parser.add_argument("--skip", action="append", default=None,
                        help="master pattern left out of the picture (default FILLER* and TAPCELL*)")
    parser.add_argument("--reach", type=float, default=4.0,
                        help="distance in um under which marked cells share a ring")
    args = parser.parse_args()
    if not args.lef_dir and not args.lef:
        parser.error("give --lef-dir or --lef")
    skip = args.skip or ["FILLER*", "TAPCELL*"]
    start = time.time()
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the views
    sizes, classes, count = read_lef_sizes(args.lef_dir, args.lef)
    step(f"read {len(sizes)} masters from {count} LEF files")
    scale, die, components, nets, regions, region_groups, blockages = \
        read_def(args.def_file, {args.grid_layer, args.macro_grid_layer})
    cells, macros, skipped = component_boxes(components, sizes, classes, skip)
    step(f"{len(cells)} cells, {len(macros)} macros, {skipped} cells of {' '.join(skip)} left out")

    # Sort the straps by net use
    straps = {"POWER": [], "GROUND": []}
    macro_grid = []
    for name, (use, shapes) in nets.items():
        for layer, box in shapes:
            if layer == args.grid_layer:
                if use not in straps:
                    raise DrawError(f"special net {name} on {layer} is neither power nor ground")
                straps[use].append(box)
            else:
                macro_grid.append(box)
    for use, boxes in straps.items():
        if not boxes:
            raise DrawError(f"no {use.lower()} straps on {args.grid_layer}")
    step(f"{len(straps['POWER'])} power and {len(straps['GROUND'])} ground straps on {args.grid_layer}, "
         f"{len(macro_grid)} wires on {args.macro_grid_layer}")

    # Pick the marked cells
    marked = [box for name, _, box in cells
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.highlight)]
    if args.highlight and not marked:
        raise DrawError(f"no cell matches {' '.join(args.highlight)}")
    groups = group_boxes(marked, args.reach)
    if args.highlight:
        sizes_text = " ".join(str(group[4]) for group in sorted(groups, key=lambda group: -group[4]))
        step(f"{len(marked)} cells match {' '.join(args.highlight)}, in {len(groups)} groups of {sizes_text}")

    # Gather the spare cells into their clusters
    clusters = {}
    if args.spares:
        pattern = re.compile(args.spares)
        for name, _, box in cells:
            match = pattern.match(name)
            if match:
                clusters.setdefault(match.group(1), []).append(box)
        if not clusters:
            raise DrawError(f"no cell matches {args.spares}")
        spare_cells = sum(len(boxes) for boxes in clusters.values())
        step(f"{spare_cells} spare cells in {len(clusters)} clusters")
        spare_label = f"spare clusters ({len(clusters)}, {spare_cells} cells)"

    # Pick the spares in use
    in_use = []
    if args.used:
        registers = read_used_spares(args.used)
        boxes = {name: box for name, _, box in cells if name in registers}
        missing = sorted(set(registers) - set(boxes))
        if missing:
            raise DrawError(f"{len(missing)} spares in use are no placed cell, first {', '.join(missing[:5])}")
        if args.spares:
            strays = sorted(name for name in registers if not pattern.match(name))
            if strays:
                raise DrawError(f"{len(strays)} spares in use do not match {args.spares}, first {', '.join(strays[:5])}")
        in_use = [boxes[name] for name in sorted(boxes)]
        used_registers = sum(1 for register in registers.values() if register != "-")
        step(f"{len(in_use)} spares in use, {used_registers} of them registers, within "
             f"x {min(box[0] for box in in_use):.1f} to {max(box[2] for box in in_use):.1f} um and "
             f"y {min(box[1] for box in in_use):.1f} to {max(box[3] for box in in_use):.1f} um")
        used_label = f"spares in use ({used_registers} registers, {len(in_use) - used_registers} other cells)"

    # Pick the members of the regions' groups
    members = {member for _, names in region_groups.values() for member in names}
    banded = [box for name, _, box in cells if name in members]
    banded_registers = sum(1 for name, master, _ in cells if name in members and re.match(r"S?DFF|SDF", master))
    if len(banded) != len(members):
        raise DrawError(f"{len(members) - len(banded)} members of the groups are no placed cell")
    if region_groups:
        step(f"{len(banded)} cells in {len(region_groups)} groups of {len(regions)} regions")

    # Size the picture with a strip for the legend under the die, in as many
    # rows as its entries need
    pixel = (die[2] - die[0]) / (args.width - 8)
    margin = 4 * pixel
    labels = ["standard cells", "SRAM macros", f"VDD straps ({args.grid_layer})", f"VSS straps ({args.grid_layer})"]
    if blockages:
        labels.append("placement blockages")
    if regions:
        labels.append(f"port bands ({banded_registers} registers, {len(banded) - banded_registers} other cells)")
    if clusters:
        labels.append(spare_label)
    if in_use:
        labels.append(used_label)
    if args.highlight:
        labels.append(f"{' '.join(args.highlight)} ({len(marked)} cells)")
    legend_rows = 1
    used = 0
    for label in labels:
        width = 34 + CHARACTER_WIDTH * 9 * len(label)
        if used and used + width > args.width - 8 - 120:
            legend_rows += 1
            used = 0
        used += width
    legend_height = 22 * pixel * legend_rows
    window = (die[0] - margin, die[1] - margin - legend_height, die[2] + margin, die[3] + margin)
    height = round((window[3] - window[1]) / pixel)

    # Stack the layers from the bottom up
    picture = Picture(1 / scale)
    density_layers = [picture.layer(colour) for colour in DENSITY_GREYS]
    sram_layer = picture.layer(0x7ea4d4, frame=0x2c5289)
    sram_grid_layer = picture.layer(0x4d76ab)
    vdd_layer = picture.layer(0xe05545)
    vss_layer = picture.layer(0x3a9a4a)
    plate_layer = picture.layer(0x7ea4d4)
    label_layer = picture.layer(0x10284a)
    blockage_layer = picture.layer(0xb8c4d0, dither=5)
    region_layer = picture.layer(0xe08000)
    banded_layer = picture.layer(0xe08000, frame=0x603000)
    spare_layer = picture.layer(0x8a2be2, frame=0x2a0050)
    used_layer = picture.layer(0xffd000)
    ring_layer = picture.layer(0xff00c0, frame=0x000000)
    marked_layer = picture.layer(0xff00c0, frame=0x000000)
    die_layer = picture.layer(0x404040, dither=1)
    legend_layer = picture.layer(0x202020)

    # Shade the standard cells by density
    bin_size = 6 * pixel
    step(f"bin the cells into {bin_size:.2f} um squares")
    cover = density_bins([box for _, _, box in cells], die, bin_size)
    for row, values in enumerate(cover):
        for column, value in enumerate(values):
            if value > 0.02:
                level = min(len(density_layers) - 1, int(value * len(density_layers)))
                x = die[0] + column * bin_size
                y = die[1] + row * bin_size
                picture.box(density_layers[level], (x, y, min(x + bin_size, die[2]), min(y + bin_size, die[3])))

    # Draw the macros with their labels, upright where a label is too long to lie flat
    picture.box(die_layer, die)
    text_height = 9 * pixel
    for name, _, box in macros:
        picture.box(sram_layer, box)
        label = short_label(name)
        macro_width, macro_height = box[2] - box[0], box[3] - box[1]
        upright = (CHARACTER_WIDTH * text_height * len(label) > 0.9 * macro_width
                   and macro_height > macro_width)
        room = macro_height if upright else macro_width
        size = min(text_height, 0.9 * room / (CHARACTER_WIDTH * len(label)))
        length = CHARACTER_WIDTH * size * len(label)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half_along, half_across = length / 2 + 2 * pixel, size / 2 + 2 * pixel
        if upright:
            half_along, half_across = half_across, half_along
        picture.box(plate_layer, (centre_x - half_along, centre_y - half_across,
                                  centre_x + half_along, centre_y + half_across))
        picture.text(label_layer, label, centre_x, centre_y, size, upright=upright, align=db.HAlign.HAlignCenter)

    # Clip the macro grid layer to the macros
    for box in macro_grid:
        for _, _, macro in macros:
            clipped = (max(box[0], macro[0]), max(box[1], macro[1]), min(box[2], macro[2]), min(box[3], macro[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                picture.box(sram_grid_layer, clipped)

    # Draw the core straps
    for box in straps["POWER"]:
        picture.box(vdd_layer, box)
    for box in straps["GROUND"]:
        picture.box(vss_layer, box)

    # Shade the placement blockages, outline the regions and mark their cells
    for box in blockages:
        picture.box(blockage_layer, box)
    for boxes in regions.values():
        for box in boxes:
            picture.ring(region_layer, box, 1.5 * pixel)
    for box in banded:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = max(1.0 * pixel, (box[2] - box[0]) / 2, (box[3] - box[1]) / 2)
        picture.box(banded_layer, (centre_x - half, centre_y - half, centre_x + half, centre_y + half))

    # Draw each spare cluster as a bar of at least 3 pixels' height
    for boxes in clusters.values():
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        middle = (bottom + top) / 2
        half = max(1.5 * pixel, (top - bottom) / 2)
        picture.box(spare_layer, (left, middle - half, right, middle + half))

    # Draw every spare in use over its cluster's bar, 5 pixels high and at least 2 wide
    for box in in_use:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half_width = max(1 * pixel, (box[2] - box[0]) / 2)
        half_height = max(2.5 * pixel, (box[3] - box[1]) / 2)
        picture.box(used_layer, (centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height))

    # Mark every cell with a dot of at least 5 pixels and ring every group
    for box in marked:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = max(2.5 * pixel, (box[2] - box[0]) / 2, (box[3] - box[1]) / 2)
        picture.box(marked_layer, (centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    for left, bottom, right, top, _ in groups:
        gap = 7 * pixel
        picture.ring(ring_layer, (left - gap, bottom - gap, right + gap, top + gap), 3 * pixel)

    # Write the legend and scale bar
    entries = [(density_layers[2], "standard cells"), (sram_layer, "SRAM macros"),
               (vdd_layer, f"VDD straps ({args.grid_layer})"), (vss_layer, f"VSS straps ({args.grid_layer})")]
    if blockages:
        entries.append((blockage_layer, "placement blockages"))
    if regions:
        entries.append((banded_layer, f"port bands ({banded_registers} registers, {len(banded) - banded_registers} other cells)"))
    if clusters:
        entries.append((spare_layer, spare_label))
    if in_use:
        entries.append((used_layer, used_label))
    if args.highlight:
        entries.append((marked_layer, f"{' '.join(args.highlight)} ({len(marked)} cells)"))
    bar = 20.0
    x = die[0]
    y = die[1] - margin - 11 * pixel
    right = die[2] - 120 * pixel
    for layer, label in entries:
        width = (14 + 20) * pixel + CHARACTER_WIDTH * text_height * len(label)
        if x > die[0] and x + width > right:
            x = die[0]
            y -= 22 * pixel
        picture.box(layer, (x, y - 5 * pixel, x + 10 * pixel, y + 5 * pixel))
        picture.text(legend_layer, label, x + 14 * pixel, y, text_height)
        x += width
    y = die[1] - margin - 11 * pixel
    picture.box(legend_layer, (die[2] - bar, y - 1 * pixel, die[2], y + 1 * pixel))
    picture.text(legend_layer, f"{bar:g} um", die[2] - bar - 4 * pixel, y, text_height, align=db.HAlign.HAlignRight)

    # Render beside the target first, so that a failed run leaves no picture behind
    step(f"render {args.width} x {height} pixels")
    partial = os.path.splitext(args.out)[0] + ".partial.png"
    picture.render(partial, window, args.width, height, 3)
    if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
        raise DrawError(f"no picture written to {partial}")
    os.replace(partial, args.out)
    step(f"wrote {args.out} ({os.path.getsize(args.out) // 1024} kB) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (DrawError, OSError, RuntimeError) as error:
        print(f"draw_layout: error: {error}", file=sys.stderr)
        sys.exit(1)
