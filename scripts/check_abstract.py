#!/usr/bin/env python3
# Abstract of the block against the final layout

import argparse
import re
import sys

TOP = "hibiscus_prc"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Fault(Exception):
    pass


def lef_statements(path):
    # Drop comments and quoted property text, then split each line at its
    # semicolons; the tools write one statement a line
    text, quoted, comment = [], False, False
    for char in open(path).read():
        if comment:
            if char == "\n":
                comment = False
                text.append(char)
        elif char == '"':
            quoted = not quoted
        elif quoted:
            if char == "\n":
                text.append(char)
        elif char == "#":
            comment = True
        else:
            text.append(char)
    for line in "".join(text).split("\n"):
        for statement in line.split(";"):
            tokens = statement.split()
            if tokens:
                yield tokens


def read_tech(path):
    # Read the layers, which come ahead of the vias and sites
    layers, kind, order, skip = {}, None, [], None
    for tokens in lef_statements(path):
        if skip:
            skip = None if tokens == ["END", skip] else skip
            continue
        if kind is None and tokens[0] in ("PROPERTYDEFINITIONS", "UNITS"):
            skip = tokens[0]
        elif kind is None and tokens[0] in ("VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
            break
        elif tokens[0] == "LAYER" and kind is None:
            kind = tokens[1]
            layers[kind] = {"type": None, "pitch": None}
            order.append(kind)
        elif tokens[:2] == ["END", kind]:
            kind = None
        elif kind and tokens[0] == "TYPE":
            layers[kind]["type"] = tokens[1]
        elif kind and tokens[0] == "PITCH" and layers[kind]["pitch"] is None:
            layers[kind]["pitch"] = min(float(value) for value in tokens[1:])
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not routing:
        raise Fault(f"{path} defines no routing layer")
    return layers, routing


def read_abstract(path, faults):
    macro = {"pins": {}, "obs": [], "units": None}
    context, pin, port = [], None, None
    obs_layer = None
    for tokens in lef_statements(path):
        head = tokens[0]
        where = " ".join(context) or "top"
        if head == "END":
            if not context:
                if tokens[1:] != ["LIBRARY"]:
                    faults.append(f"LEF: unexpected END {' '.join(tokens[1:])}")
                continue
            context.pop()
            if pin and not context[1:]:
                pin = None
            continue
        if not context:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                context.append("UNITS")
            elif head == "MACRO":
                if tokens[1] != TOP:
                    faults.append(f"LEF: macro {tokens[1]}, where {TOP} was expected")
                macro["name"] = tokens[1]
                context.append("MACRO")
            else:
                faults.append(f"LEF: unparsed statement at top: {' '.join(tokens)}")
        elif context == ["UNITS"]:
            if tokens[:2] == ["DATABASE", "MICRONS"]:
                macro["units"] = int(float(tokens[2]))
            else:
                faults.append(f"LEF: unparsed statement in UNITS: {' '.join(tokens)}")
        elif context == ["MACRO"]:
            if head in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
                macro[head] = tokens[1:]
            elif head == "SYMMETRY":
                continue
            elif head == "PIN":
                pin = {"name": tokens[1], "shapes": [], "ports": 0}
                if tokens[1] in macro["pins"]:
                    faults.append(f"LEF: pin {tokens[1]} appears twice")
                macro["pins"][tokens[1]] = pin
                context.append("PIN")
            elif head == "OBS":
                context.append("OBS")
            else:
                faults.append(f"LEF: unparsed statement in MACRO: {' '.join(tokens)}")
        elif context == ["MACRO", "PIN"]:
            if head in ("DIRECTION", "USE", "SHAPE"):
                pin[head] = tokens[1]
            elif head.startswith("ANTENNA"):
                continue
            elif head == "PORT":
                pin["ports"] += 1
                port = None
                context.append("PORT")
            else:
                faults.append(f"LEF: unparsed statement in pin {pin['name']}: {' '.join(tokens)}")
        elif context in (["MACRO", "PIN", "PORT"], ["MACRO", "OBS"]):
            if head == "LAYER":
                port = obs_layer = tokens[1]
            elif head == "RECT":
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                if len(values) != 4:
                    faults.append(f"LEF: unparsed rectangle in {where}: {' '.join(tokens)}")
                    continue
                x0, y0, x1, y1 = (float(v) for v in values)
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                layer = port if context[-1] == "PORT" else obs_layer
                if layer is None:
                    faults.append(f"LEF: rectangle without a layer in {where}")
                elif context[-1] == "PORT":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].append((layer, rect))
            else:
                faults.append(f"LEF: unparsed statement in {where}: {' '.join(tokens)}")
        else:
            faults.append(f"LEF: unparsed statement in {where}: {' '.join(tokens)}")
    if "name" not in macro:
        raise Fault(f"{path} holds no macro")
    return macro


def read_def_pins(path):
    # Read the header and the PINS section only, which lie ahead of the nets
    units, die, entries = None, None, []
    entry, in_pins = None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Fault(f"{path}: the die area is no rectangle: {line.strip()}")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                entry = []
                entries.append(entry)
            if entry is None:
                raise Fault(f"{path}: unparsed line in PINS: {line.strip()}")
            entry.extend(words)
    if units is None or die is None or not entries:
        raise Fault(f"{path}: no units, die area or pins")

    pins = {}
    for words in entries:
        name = words[1].replace("\\", "")
        pin = {"name": name, "shapes": [], "DIRECTION": None, "USE": "SIGNAL"}
        ports, current, index = [], None, 2
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                pin[word] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT" or (word == "LAYER" and current is None):
                current = {"layers": [], "place": None}
                ports.append(current)
                index += 1 if word == "PORT" else 0
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [words[index + k] for k in (1, 2, 5, 6)]
                if words[index] != "(" or words[index + 4] != "(":
                    raise Fault(f"{path}: unparsed shape of pin {name}")
                current["layers"].append((layer, tuple(int(v) for v in numbers)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    raise Fault(f"{path}: pin {name} is placed before any shape")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in TRANSFORMS:
                    raise Fault(f"{path}: pin {name} has the unknown orientation {orient}")
                current["place"] = (x, y, orient)
                index += 6
            else:
                raise Fault(f"{path}: unparsed word {word} in pin {name}")
        for port in ports:
            if port["place"] is None:
                raise Fault(f"{path}: pin {name} has a shape without a place")
            x, y, orient = port["place"]
            for layer, (x0, y0, x1, y1) in port["layers"]:
                corners = [TRANSFORMS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not pin["shapes"]:
            raise Fault(f"{path}: pin {name} has no shape")
        pins[name] = pin
    return units, die, pins


def subtract(rect, cut):
    # Parts of rect outside cut, as at most four rectangles
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [rect]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        parts.append((x0, low, c0, high))
    if c1 < x1:
        parts.append((c1, low, x1, high))
    return parts


def remainder(rects, cuts, limit=200000):
    for cut in cuts:
        rects = [part for rect in rects for part in subtract(rect, cut)]
        if len(rects) > limit:
            raise Fault("the obstruction is too fragmented to check")
    return rects


def grow(rect, margin, bounds):
    x0, y0, x1, y1 = rect
    return (max(x0 - margin, bounds[0]), max(y0 - margin, bounds[1]),
            min(x1 + margin, bounds[2]), min(y1 + margin, bounds[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--top-layer", default="M7", help="highest layer that the block uses")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()

    faults, notes = [], []
    print(f"check_abstract: {args.lef} against {args.def_file}")
    try:
        layers, routing = read_tech(args.tech)
        if args.top_layer not in routing:
            raise Fault(f"{args.top_layer} is no routing layer of {args.tech}")
        block_layers = routing[:routing.index(args.top_layer) + 1]
        macro = read_abstract(args.lef, faults)
        units, die, def_pins = read_def_pins(args.def_file)
    except (Fault, OSError, ValueError, IndexError) as error:
        print(f"check_abstract: FAIL, {error}")
        sys.exit(1)

    # Bring the abstract into the DEF's database units
    if macro["units"] is not None and macro["units"] > units:
        faults.append(f"LEF: database units {macro['units']} are finer than the DEF's {units}")

    def to_db(value):
        number = value * units
        if abs(number - round(number)) > 1e-6:
            faults.append(f"LEF: {value} um is off the DEF's grid")
        return round(number)

    def db_rect(rect):
        return tuple(to_db(v) for v in rect)

    # Size, origin and class
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if macro.get("CLASS", [None])[0] != "BLOCK":
        faults.append(f"LEF: class {' '.join(macro.get('CLASS', ['missing']))}, where BLOCK was expected")
    size = macro.get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        faults.append("LEF: no SIZE")
    elif (to_db(float(size[0])), to_db(float(size[2]))) != (die_width, die_height):
        faults.append(f"size {size[0]} x {size[2]} um, where the die is {die_width / units} x {die_height / units} um")
    origin = tuple(to_db(float(v)) for v in macro.get("ORIGIN", ["0", "0"])[:2])
    if origin != (0, 0):
        faults.append(f"LEF: origin {origin[0] / units} {origin[1] / units} um, where the die's lower left corner is the origin")
    foreign = macro.get("FOREIGN", [])
    if not foreign or foreign[0] != TOP or tuple(to_db(float(v)) for v in foreign[1:3] or [0, 0]) != (0, 0):
        faults.append(f"LEF: FOREIGN {' '.join(foreign) or 'missing'}, where {TOP} 0 0 was expected")
    offset = (die[0], die[1])

    def absolute(rect):
        x0, y0, x1, y1 = db_rect(rect)
        return (x0 + offset[0], y0 + offset[1], x1 + offset[0], y1 + offset[1])

    def show(rect):
        return "(" + " ".join(f"{v / units:g}" for v in rect) + ")"

    # Pins: the same names, directions, layers and shapes as the DEF's
    lef_pins = macro["pins"]
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")
    signal_pins = 0
    for name, pin in sorted(def_pins.items()):
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            faults.append(f"pin {name} is missing from the LEF")
            continue
        if name in SUPPLIES:
            continue
        signal_pins += 1
        if lef_pin.get("DIRECTION") != pin["DIRECTION"]:
            faults.append(f"pin {name} is {lef_pin.get('DIRECTION')} in the LEF and {pin['DIRECTION']} in the DEF")
        if lef_pin.get("USE", "SIGNAL") != "SIGNAL" or pin["USE"] != "SIGNAL":
            faults.append(f"pin {name} has use {lef_pin.get('USE')} in the LEF and {pin['USE']} in the DEF")
        lef_shapes = sorted((layer, absolute(rect)) for layer, rect in lef_pin["shapes"])
        def_shapes = sorted(pin["shapes"])
        if lef_shapes != def_shapes:
            have = ", ".join(f"{layer} {show(rect)}" for layer, rect in lef_shapes) or "no shape"
            want = ", ".join(f"{layer} {show(rect)}" for layer, rect in def_shapes)
            faults.append(f"pin {name}: {have} in the LEF, {want} in the DEF")
        for layer, rect in def_shapes:
            if layer not in block_layers:
                faults.append(f"pin {name} lies on {layer}, outside {block_layers[0]} to {args.top_layer}")
            if not (rect[0] == die[0] or rect[2] == die[2] or rect[1] == die[1] or rect[3] == die[3]):
                faults.append(f"pin {name} {show(rect)} does not reach the die's edge")

    # North and south pins at identical x on the same layer
    for name in sorted(lef_pins):
        if not name.startswith("north_"):
            continue
        partner = "south_" + name[len("north_"):]
        if partner not in lef_pins:
            faults.append(f"pin {name} has no {partner}")
            continue
        north = sorted((layer, absolute(rect)) for layer, rect in lef_pins[name]["shapes"])
        south = sorted((layer, absolute(rect)) for layer, rect in lef_pins[partner]["shapes"])
        if [(layer, r[0], r[2]) for layer, r in north] != [(layer, r[0], r[2]) for layer, r in south]:
            faults.append(f"pins {name} and {partner} differ in layer or x")
        if any(r[3] != die[3] for _, r in north) or any(r[1] != die[1] for _, r in south):
            faults.append(f"pin {name} is off the north edge or {partner} off the south edge")
    if not any(name.startswith("north_") for name in lef_pins):
        faults.append("LEF: no north pins")

    # Supply pins on M7 only, with the DEF's shapes
    for name, use in SUPPLIES.items():
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            continue
        if lef_pin.get("USE") != use:
            faults.append(f"supply pin {name} has use {lef_pin.get('USE')}, where {use} was expected")
        layers_used = sorted({layer for layer, _ in lef_pin["shapes"]})
        if layers_used != [SUPPLY_LAYER]:
            faults.append(f"supply pin {name} lies on {', '.join(layers_used) or 'no layer'}, where {SUPPLY_LAYER} only was expected")
        lef_shapes = sorted((layer, absolute(rect)) for layer, rect in lef_pin["shapes"])
        if name in def_pins and lef_shapes != sorted(def_pins[name]["shapes"]):
            faults.append(f"supply pin {name} has {len(lef_shapes)} shapes in the LEF and {len(def_pins[name]['shapes'])} in the DEF, not all equal")

    # Obstructions: every layer from M1 to the top covered over the whole die,
    # except in the access window of a signal pin of that layer
    obstructions = {}
    for layer, rect in macro["obs"]:
        if layer not in layers:
            faults.append(f"obstruction on {layer}, which the technology does not define")
        elif layer in routing and layer not in block_layers:
            faults.append(f"obstruction on {layer}, which must stay free for the chip")
        obstructions.setdefault(layer, []).append(absolute(rect))
    covered_pins = 0
    for layer in block_layers:
        windows = []
        pitch = layers[layer]["pitch"]
        if pitch is None:
            faults.append(f"{layer} has no pitch in {args.tech}")
            continue
        for name, pin in def_pins.items():
            if name in SUPPLIES:
                continue
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != layer:
                    continue
                windows.append(grow(rect, to_db(pitch), die))
                if not remainder([rect], obstructions.get(layer, [])):
                    covered_pins += 1
        try:
            open_parts = remainder([die], obstructions.get(layer, []))
            faulty = remainder(open_parts, windows)
        except Fault as error:
            faults.append(f"{layer}: {error}")
            continue
        if faulty:
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in faulty) / units ** 2
            x0 = min(r[0] for r in faulty)
            y0 = min(r[1] for r in faulty)
            x1 = max(r[2] for r in faulty)
            y1 = max(r[3] for r in faulty)
            faults.append(f"{layer}: {area:.3f} um2 left open outside the pin windows, within {show((x0, y0, x1, y1))}")
        elif open_parts:
            notes.append(f"{layer}: {len(open_parts)} openings, all inside pin windows")
    if covered_pins:
        notes.append(f"{covered_pins} signal pin shapes lie under the obstruction of their own layer")

    for note in notes:
        print(f"check_abstract: note, {note}")
    for fault in faults:
        print(f"check_abstract: {fault}")
    print(f"check_abstract: {signal_pins} signal pins, {len(SUPPLIES)} supply pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        sys.exit(1)
    print(f"check_abstract: PASS, {die_width / units} x {die_height / units} um, {block_layers[0]} to {args.top_layer} closed")


if __name__ == "__main__":
    main()
