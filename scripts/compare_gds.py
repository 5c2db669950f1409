#!/usr/bin/env python3
"""GDS layers of two releases compared."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = "/opt/orfs/flow/platforms/asap7/KLayout"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
WIRING = {"M": "metal", "V": "via"}
RANGE = re.compile(r"([A-Za-z]+)(\d+)\.\.([A-Za-z]+)(\d+)$")
NUMBER = re.compile(r"(\d+)/(\d+|\*)$")

# Deep mode pays off where every placement of a cell brings several shapes,
# as on the base layers of the standard cells; wires and single vias merge
# faster flat
DEEP_SHAPES_PER_PLACEMENT = 4


class CompareError(Exception):
    pass


def step(message):
    print(f"compare_gds: {message}", flush=True)


def kit_names(properties, technology):
    """Names of the kit's layers by (layer, datatype): the .lyp's first, then the LEF/DEF map's."""
    names = {}
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CompareError(f"no layer file {path}")
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", node.findtext("source") or "")
        name = node.findtext("name")
        if source and name:
            # The kit's names repeat the numbers ahead of the name itself
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    mapping = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"no layer names in {properties} or {technology}")
    return names


def split_name(name):
    """Base layer and purpose of a kit name, such as ('M1', 'pin') for 'M1 pin' or 'M1.PIN'."""
    if name is None:
        return None, None
    words = re.split(r"[ .]", name)
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return name, "drawing"


def expand(token):
    """Base names and purpose of one --allow entry, or the numbers of an L/D entry."""
    number = NUMBER.match(token)
    if number:
        return "number", (int(number.group(1)), None if number.group(2) == "*" else int(number.group(2)))
    base, dot, purpose = token.rpartition(".")
    if not dot or not base or base.endswith("."):
        base, purpose = token, "drawing"
    purpose = purpose.lower()
    if purpose != "*" and purpose not in PURPOSES:
        raise CompareError(f"--allow {token}: unknown purpose {purpose}, expected one of {' '.join(sorted(PURPOSES))} or *")
    span = RANGE.match(base)
    if span:
        first, last = int(span.group(2)), int(span.group(4))
        if span.group(1) != span.group(3) or first > last:
            raise CompareError(f"--allow {token}: unreadable range")
        return "name", ([f"{span.group(1)}{i}" for i in range(first, last + 1)], purpose)
    return "name", ([base], purpose)


def allowed_layers(tokens, names):
    """The (layer, datatype) pairs that the --allow entries name among the kit's layers and the files' own."""
    allowed = set()
    for token in (part for entry in tokens for part in entry.split(",") if part):
        kind, value = expand(token)
        if kind == "number":
            layer, datatype = value
            found = {key for key in names if key[0] == layer and datatype in (None, key[1])}
        else:
            bases, purpose = value
            found = set()
            for key, name in names.items():
                base, own = split_name(name)
                if base is not None and base.upper() in (b.upper() for b in bases) and purpose in ("*", own):
                    found.add(key)
        if not found:
            raise CompareError(f"--allow {token} names no layer of the kit or of the files")
        allowed |= found
    return allowed


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} is no readable GDS: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:5])}), give --top")
    return tops[0]


def placements(layout, top):
    """Number of flat placements of every cell under the top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[index] * instance.size()
    return count


def layer_census(layout, top, count, index):
    """Flat shapes of one layer, the placements that bring them, and whether any is a text."""
    shapes, places, texts = 0, 0, False
    if index is None:
        return shapes, places, texts
    for cell_index, times in count.items():
        local = layout.cell(cell_index).shapes(index)
        if local.is_empty():
            continue
        shapes += times * local.size()
        places += local.size() if cell_index == top.cell_index() else times
        texts = texts or next(iter(local.each(db.Shapes.STexts)), None) is not None
    return shapes, places, texts


def layer_region(cell, index, store):
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    return db.Region(shapes, store) if store else db.Region(shapes)


def layer_texts(cell, index):
    if index is None:
        return []
    return [(text.string, text.x, text.y) for text in db.Texts(cell.begin_shapes_rec(index)).each()]


def compare_layer(sides, key, store, mode, threads):
    """Shapes on either side, area of their XOR in um2, texts on one side only, and whether deep mode was used."""
    indices = [layout.find_layer(*key) for layout, _, _ in sides]
    census = [layer_census(layout, cell, count, index) for (layout, cell, count), index in zip(sides, indices)]

    # Pick the mode by the shapes per placement, and stay flat where a side lacks the layer
    deep = mode == "deep"
    if mode == "auto":
        deep = all(shapes >= DEEP_SHAPES_PER_PLACEMENT * max(places, 1) for shapes, places, _ in census)
    deep = deep and None not in indices
    regions = [layer_region(cell, index, store if deep else None) for (_, cell, _), index in zip(sides, indices)]
    if not deep:
        for region in regions:
            region.threads = threads

    difference = regions[0] ^ regions[1]
    dbu = sides[0][0].dbu
    area = difference.area() * dbu * dbu
    texts = [layer_texts(cell, index) if has_texts else [] for (_, cell, _), index, (_, _, has_texts) in zip(sides, indices, census)]
    shapes = tuple(shapes for shapes, _, _ in census)
    return shapes, area, not difference.is_empty(), len(set(texts[0]) ^ set(texts[1])), deep


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell layer by layer, flattened.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--allow", nargs="+", default=[],
                        help="layers that may change: names (M2, M2.pin, M2.*), ranges (M1..M9.label) or numbers (19/0, 19/*)")
    parser.add_argument("--top", default=None, help="top cell (default the single top cell of each file)")
    parser.add_argument("--out", default=None, help="file for the table")
    parser.add_argument("--lyp", default=f"{KIT}/asap7.lyp", help="kit's layer properties")
    parser.add_argument("--lyt", default=f"{KIT}/asap7.lyt", help="kit's technology file")
    parser.add_argument("--mode", choices=("auto", "deep", "flat"), default="auto",
                        help="region mode (auto takes deep mode for layers with many shapes to each placement)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the region operations")
    args = parser.parse_args()
    start = time.time()
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    # Read the names and the two layouts
    for path in (args.old, args.new):
        if not os.path.isfile(path):
            raise CompareError(f"no GDS file {path}")
    names = kit_names(args.lyp, args.lyt)
    sides = []
    for path in (args.old, args.new):
        layout = read_layout(path)
        cell = top_cell(layout, path, args.top)
        count = placements(layout, cell)
        sides.append((layout, cell, count))
        step(f"read {path}, top cell {cell.name}, {len(count)} cells, {sum(count.values()) - 1} placements, "
             f"in {time.time() - start:.1f} s")
    (old_layout, old_cell, _), (new_layout, new_cell, _) = sides
    if old_cell.name != new_cell.name:
        raise CompareError(f"the top cells differ: {old_cell.name} in {args.old} and {new_cell.name} in {args.new}")
    if old_layout.dbu != new_layout.dbu:
        raise CompareError(f"the database units differ: {old_layout.dbu} and {new_layout.dbu} um")

    # Take every layer that either file holds
    keys = set()
    for layout, _, _ in sides:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise CompareError("neither file holds a layer")
    keys = sorted(keys)
    step(f"{len(keys)} layers to compare in {args.mode} mode with {args.threads} threads")
    allowed = allowed_layers(args.allow, dict.fromkeys(keys) | names)

    # Compare the layers
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        began = time.time()
        shapes, area, overlap, texts, deep = compare_layer(sides, key, store, args.mode, args.threads)
        changed = overlap or texts > 0 or shapes[0] != shapes[1]
        name = names.get(key, "-")
        base = split_name(names.get(key))[0] or ""
        kind = WIRING[base[0]] if re.fullmatch(r"[MV]\d+", base) else "base"
        rows.append((key, name, shapes, area, texts, changed, kind))
        step(f"{key[0]}/{key[1]} {name}: {shapes[0]} and {shapes[1]} shapes, XOR {area:.4f} um2, "
             f"{'changed' if changed else 'unchanged'} ({'deep' if deep else 'flat'}, {time.time() - began:.1f} s)")

    # Write the table
    header = (f"{'layer':<8} {'name':<16} {'class':<6} {'old shapes':>11} {'new shapes':>11} {'XOR um2':>12} "
              f"{'text diff':>9}  changed")
    lines = [header, "-" * len(header)]
    for key, name, shapes, area, texts, changed, kind in rows:
        number = f"{key[0]}/{key[1]}"
        lines.append(f"{number:<8} {name:<16} {kind:<6} {shapes[0]:>11} {shapes[1]:>11} {area:>12.4f} "
                     f"{texts:>9}  {'yes' if changed else 'no'}")
    changed = [row for row in rows if row[5]]
    base_changed = [row for row in changed if row[6] == "base"]
    refused = [row for row in changed if row[0] not in allowed]

    def listed(selection):
        return ", ".join(f"{key[0]}/{key[1]} {name}" for key, name, *_ in selection) or "none"

    lines.append("")
    lines.append(f"changed layers ({len(changed)}): {listed(changed)}")
    lines.append(f"layers below the first metal changed ({len(base_changed)}): {listed(base_changed)}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"{args.old} against {args.new}, top cell {old_cell.name}\n\n" + table)
        step(f"wrote {args.out}")

    step(f"compared {len(rows)} layers in {time.time() - start:.1f} s")
    if refused:
        step(f"FAIL, {len(refused)} of {len(changed)} changed layers are not allowed: {listed(refused)}")
        sys.exit(1)
    step(f"PASS, every changed layer is allowed ({' '.join(args.allow) or 'none'})")


if __name__ == "__main__":
    try:
        main()
    except (CompareError, OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"compare_gds: error: {error}", file=sys.stderr)
        sys.exit(2)
