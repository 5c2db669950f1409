#!/usr/bin/env python3
"""Floorplan check of a placed hibiscus_prc layout."""

import fnmatch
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
REGISTER = re.compile(r"^(SDF|DFF)")
STOPS = re.compile(r"^(ICG|TIE|TAPCELL|FILLER|fake)")
BAND_EDGES = ["west", "east", "north", "south"]
UTILISATION_TOLERANCE = 5.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    # The band's ports stand in a nested list over several lines
    text = open(path).read()
    match = re.search(r"^set port_band_ports \{(.*?)^\}", text, re.S | re.M)
    if match:
        settings["port_band_ports"] = {edge: patterns.split() for edge, patterns in
                                       re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(1))}
    for key in ["core_width", "core_height", "core_margin", "planned_utilisation",
                "max_routing_layer", "pin_layers_horizontal", "pin_layers_vertical",
                "port_band_ports", "port_band_overhang", "port_logic_levels"] + [f"port_band_{edge}" for edge in BAND_EDGES]:
        if key not in settings:
            raise SystemExit(f"check_floorplan: settings lack {key}")
    if sorted(settings["port_band_ports"]) != sorted(BAND_EDGES):
        raise SystemExit(f"check_floorplan: port_band_ports names {sorted(settings['port_band_ports'])}, not the four edges")
    return settings


def read_sizes(platform):
    sizes = {}
    directions = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise SystemExit(f"check_floorplan: no LEF files in {platform}/lef")
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
    return sizes, directions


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
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        centre = None
        if place and layer:
            shape = [int(value) for value in layer.groups()[1:]]
            centre = ((2 * int(place.group(2)) + shape[0] + shape[2]) // 2,
                      (2 * int(place.group(3)) + shape[1] + shape[3]) // 2)
        pins.append({
            "name": words[1].replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "centre": centre,
        })

    # Connections of each net, ahead of its routing
    nets = {}
    for entry in section(text, "NETS").split(";"):
        words = entry.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+", 1)[0]
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                             re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    wiring = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d+|Pad)\b", text))
    return scale, die, components, pins, nets, wiring


def trace_port(port, output, nets, pin_nets, masters, directions, levels):
    """Registers that capture or launch a port, through at most `levels` cells of logic."""
    found = []
    seen = set()
    frontier = [pin_nets.get(port)] if port in pin_nets else []
    for level in range(levels + 1):
        following = []
        for net in frontier:
            for inst, pin in nets[net]:
                if inst == "PIN" or inst in seen:
                    continue
                master = masters.get(inst)
                if master is None:
                    raise SystemExit(f"check_floorplan: net {net} names {inst}, which is no component")
                direction = directions.get((master, pin))
                if direction is None:
                    raise SystemExit(f"check_floorplan: no direction for pin {pin} of {master}")
                if direction != ("OUTPUT" if output else "INPUT"):
                    continue
                seen.add(inst)
                if REGISTER.match(master):
                    found.append(inst)
                elif not STOPS.match(master) and level < levels:
                    for far_pin, far_net in instance_pins(inst, pin_nets):
                        if directions.get((master, far_pin)) == ("INPUT" if output else "OUTPUT"):
                            following.append(far_net)
        frontier = following
    return found


def instance_pins(inst, pin_nets):
    return pin_nets.get(("inst", inst), [])


def check_bands(settings, scale, die, components, pins, nets, directions, faults):
    """Port registers of every edge inside that edge's band."""
    margin = float(settings["core_margin"])
    core = [round(value * scale) for value in (margin, margin, margin + float(settings["core_width"]),
                                                margin + float(settings["core_height"]))]
    overhang = round(float(settings["port_band_overhang"]) * scale)
    levels = int(settings["port_logic_levels"])
    masters = {component["name"]: component["master"] for component in components}
    places = {component["name"]: component for component in components}

    # Net of every port and of every cell pin
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin.replace("\\", "")] = net
            else:
                pin_nets.setdefault(("inst", inst), []).append((pin, net))

    unstitched = []
    for edge in BAND_EDGES:
        patterns = settings["port_band_ports"][edge]
        ports = [pin for pin in pins if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if not ports:
            faults.append(f"{edge} band: no ports match {' '.join(patterns)}")
            continue
        centres = [pin["centre"][1] if edge in ("west", "east") else pin["centre"][0]
                   for pin in ports if pin["centre"] is not None]
        if len(centres) != len(ports):
            faults.append(f"{edge} band: {len(ports) - len(centres)} ports have no placed shape")
            continue
        depth = round(float(settings[f"port_band_{edge}"]) * scale)
        low = max(min(centres) - overhang, core[1] if edge in ("west", "east") else core[0])
        high = min(max(centres) + overhang, core[3] if edge in ("west", "east") else core[2])
        band = {"west": (core[0], low, core[0] + depth, high),
                "east": (core[2] - depth, low, core[2], high),
                "north": (low, core[3] - depth, high, core[3]),
                "south": (low, core[1], high, core[1] + depth)}[edge]

        registers = {}
        chain_ends = 0
        for pin in ports:
            output = edge in ("east", "south")
            found = trace_port(pin["name"], output, nets, pin_nets, masters, directions, levels)
            if not found and pin["name"].startswith("scan_"):
                net = pin_nets.get(pin["name"])
                drivers = [masters.get(inst, "") for inst, _ in nets.get(net, []) if inst != "PIN"]
                if net is None or not drivers or all(master.startswith("TIE") for master in drivers):
                    unstitched.append(pin["name"])
                    continue
            if not found:
                faults.append(f"{edge} band: port {pin['name']} reaches no register through {levels} cells of logic")
            if pin["name"].startswith("scan_") and len(found) > 1:
                faults.append(f"{edge} band: port {pin['name']} reaches {len(found)} registers, not one chain end")
            if pin["name"].startswith("scan_") and found:
                chain_ends += 1
            for inst in found:
                registers.setdefault(inst, []).append(pin["name"])

        outside = 0
        farthest = 0.0
        for inst, port_names in sorted(registers.items()):
            port = " and ".join(port_names)
            component = places[inst]
            width, height = component["size"]
            box = (round(component["x"] * scale), round(component["y"] * scale),
                   round((component["x"] + width) * scale), round((component["y"] + height) * scale))
            into = {"west": box[2] - core[0], "east": core[2] - box[0],
                    "north": core[3] - box[1], "south": box[3] - core[1]}[edge]
            farthest = max(farthest, into / scale)
            if box[0] < band[0] or box[1] < band[1] or box[2] > band[2] or box[3] > band[3]:
                outside += 1
                faults.append(f"{inst}: register of {port} at ({component['x']:.3f}, {component['y']:.3f}) lies outside the {edge} band "
                              f"x {band[0] / scale:.2f} to {band[2] / scale:.2f}, y {band[1] / scale:.2f} to {band[3] / scale:.2f}")
        ends = f" ({chain_ends} chain ends)" if any(pin["name"].startswith("scan_") for pin in ports) else ""
        print(f"check_floorplan: {edge} band x {band[0] / scale:.2f} to {band[2] / scale:.2f}, y {band[1] / scale:.2f} to {band[3] / scale:.2f} um: "
              f"{len(registers)} registers of {len(ports)} ports{ends}, deepest {farthest:.2f} um from the edge, {outside} outside")

    if unstitched:
        if len(unstitched) != int(settings.get("scan_chains", 0)) * 2:
            faults.append(f"scan ports {' '.join(unstitched)} reach no register, but the other chains are stitched")
        else:
            print(f"check_floorplan: scan chains not stitched yet, so their {len(unstitched)} end registers are checked on a stitched layout")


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
    sizes, directions = read_sizes(platform)
    scale, die, components, pins, nets, wiring = read_def(def_path)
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
        component["size"] = (width, height)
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

    # Port registers in the bands of their edges
    check_bands(settings, scale, die, components, pins, nets, directions, faults)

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
