#!/usr/bin/env python3
"""Floorplan check of a placed hibiscus_prc layout."""

import glob
import os
import re
import sys

ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_PORTS = [
    ("west", re.compile(r"^(in_\w+|rst_n|clk|scan_en|scan_in)(\[\d+\])?$")),
    ("east", re.compile(r"^(out_\w+|scan_out)(\[\d+\])?$")),
    ("north", re.compile(r"^north_\w+(\[\d+\])?$")),
    ("south", re.compile(r"^south_\w+(\[\d+\])?$")),
]
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
UTILISATION_TOLERANCE = 5.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    for key in ["core_width", "core_height", "core_margin", "planned_utilisation",
                "max_routing_layer", "pin_layers_horizontal", "pin_layers_vertical"]:
        if key not in settings:
            raise SystemExit(f"check_floorplan: settings lack {key}")
    return settings


def read_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise SystemExit(f"check_floorplan: no LEF files in {platform}/lef")
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit("check_floorplan: the DEF has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "",
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        })

    pins = []
    for entry in section(text, "PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pins.append({
            "name": words[1].replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })

    wiring = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d+|Pad)\b", text))
    return die, components, pins, wiring


def overlaps(a, b):
    a = [round(value * 1000) for value in a]
    b = [round(value * 1000) for value in b]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py PLACED.def settings.tcl")
    def_path, settings_path = sys.argv[1:]
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    settings = read_settings(settings_path)
    sizes = read_sizes(platform)
    die, components, pins, wiring = read_def(def_path)
    faults = []

    # Core from the settings
    margin = float(settings["core_margin"])
    core = (margin, margin, margin + float(settings["core_width"]),
            margin + float(settings["core_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Boxes of every placed component
    macros = []
    cells = []
    used_area = 0.0
    for component in components:
        if component["master"] not in sizes:
            faults.append(f"{component['name']}: no LEF size for {component['master']}")
            continue
        if not component["placed"]:
            faults.append(f"{component['name']}: not placed")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        # Leave fill out of the utilisation, so that a routed layout reads as placed
        if not component["master"].startswith("FILLER"):
            used_area += width * height
        if component["halo"] is not None or component["master"].startswith("fake"):
            macros.append((component, box))
        else:
            cells.append((component, box))
    print(f"check_floorplan: {len(cells)} cells and {len(macros)} macros")

    # Utilisation against the plan
    utilisation = 100.0 * used_area / core_area
    planned = float(settings["planned_utilisation"])
    print(f"check_floorplan: utilisation {utilisation:.1f}% against a planned {planned:.1f}%")
    if abs(utilisation - planned) > UTILISATION_TOLERANCE:
        faults.append(f"utilisation {utilisation:.1f}% is more than {UTILISATION_TOLERANCE:.0f} points from the planned {planned:.1f}%")

    # Macros: orientation, core, halos
    keepouts = []
    for component, box in macros:
        name = component["name"]
        if component["orient"] not in ALLOWED_ORIENTS:
            faults.append(f"{name}: orientation {component['orient']}, not R0 or MY")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name}: outside the core")
        halo = component["halo"]
        if halo is None:
            faults.append(f"{name}: no halo")
            halo = [0.0, 0.0, 0.0, 0.0]
        keepouts.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    for index, (component, box) in enumerate(macros):
        for other, keepout in keepouts[:index] + keepouts[index + 1:]:
            if overlaps(box, keepout):
                faults.append(f"{component['name']}: overlaps the halo of {other}")
    for component, box in cells:
        for other, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append(f"{component['name']}: cell inside the halo of {other}")

    # Flops must be scan flops
    plain = [component["name"] for component, _ in cells if SEQUENTIAL.match(component["master"])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")

    # Pins: edge and layer
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    offsets = {}
    for pin in pins:
        edge = next((edge for edge, pattern in EDGE_PORTS if pattern.match(pin["name"])), None)
        if edge is None:
            faults.append(f"pin {pin['name']}: belongs to no edge")
            continue
        if pin["x"] is None:
            faults.append(f"pin {pin['name']}: not placed")
            continue
        at = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
              "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        if min(at, key=at.get) != edge or at[edge] > 0.5:
            faults.append(f"pin {pin['name']}: not on the {edge} edge")
        layers = horizontal if edge in ("west", "east") else vertical
        if pin["layer"] not in layers:
            faults.append(f"pin {pin['name']}: on {pin['layer']}, not on {' or '.join(layers)}")
        if edge in ("north", "south"):
            offsets[(edge, pin["name"].split("_", 1)[1])] = pin["x"]

    # North and south buses at the same offsets
    for (edge, bus), x in offsets.items():
        if edge != "north":
            continue
        if ("south", bus) not in offsets:
            faults.append(f"north_{bus}: no south_{bus}")
        elif abs(offsets[("south", bus)] - x) > 1e-6:
            faults.append(f"north_{bus} at x {x:.3f} and south_{bus} at x {offsets[('south', bus)]:.3f}")

    # Layers: none above M7, in the settings or the wiring
    top = LAYER_ORDER.index("M7")
    if settings["max_routing_layer"] not in LAYER_ORDER or LAYER_ORDER.index(settings["max_routing_layer"]) > top:
        faults.append(f"routing layer {settings['max_routing_layer']} in the settings is above M7")
    for layer in sorted(wiring):
        if LAYER_ORDER.index(layer) > top:
            faults.append(f"wiring on {layer}, above M7")

    for fault in faults[:50]:
        print(f"check_floorplan: FAIL {fault}")
    if len(faults) > 50:
        print(f"check_floorplan: ... and {len(faults) - 50} more")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
