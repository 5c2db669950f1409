#!/usr/bin/env python3
"""Floorplan check of a placed hibiscus_prc layout."""

import fnmatch
import glob
import os
import re
import sys

import numpy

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
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_SETTINGS = ["spare_cluster", "spare_pitch_x", "spare_pitch_y", "spare_clock_keep_out", "spare_reach", "spare_area_max_pct"]
# Repair buffers a shift path with inverter pairs as well as buffers and
# delay cells, so a chain may pass an even number of inverters.
SCAN_BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_IN_BUFFER = re.compile(r"^scan_in_buffer_\d+$")
SCAN_OUT_BUFFER = re.compile(r"^scan_out_buffer_\d+$")
TRACE_DEPTH = 64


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
    # The spare cluster is a list of kind and master pairs, usually over several lines
    settings.pop("spare_cluster", None)
    match = re.search(r"^set spare_cluster \{([^{}]*)\}", text, re.M)
    if match:
        words = match.group(1).split()
        kinds = words[0::2]
        if not words or len(words) % 2 or len(set(kinds)) != len(kinds):
            raise SystemExit("check_floorplan: spare_cluster is not a list of distinct kinds with their masters")
        settings["spare_cluster"] = list(zip(kinds, words[1::2]))
    for key in ["core_width", "core_height", "core_margin", "planned_utilisation",
                "max_routing_layer", "pin_layers_horizontal", "pin_layers_vertical",
                "port_band_ports", "port_band_overhang", "port_logic_levels", "port_window_limit"] + [f"port_band_{edge}" for edge in BAND_EDGES] + SPARE_SETTINGS:
        if key not in settings:
            raise SystemExit(f"check_floorplan: settings lack {key}")
    words = settings["port_window_limit"].split()
    limits = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or sorted(limits) != sorted(BAND_EDGES) or not all(
            re.fullmatch(r"\d+(\.\d+)?", value) and float(value) > 0 for value in limits.values()):
        raise SystemExit(f"check_floorplan: port_window_limit {settings['port_window_limit']} does not give each edge a distance above 0 um")
    settings["port_window_limit"] = {edge: float(value) for edge, value in limits.items()}
    if sorted(settings["port_band_ports"]) != sorted(BAND_EDGES):
        raise SystemExit(f"check_floorplan: port_band_ports names {sorted(settings['port_band_ports'])}, not the four edges")
    return settings


def read_sizes(platform):
    sizes = {}
    directions = {}
    uses = {}
    classes = {}
    sites = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise SystemExit(f"check_floorplan: no LEF files in {platform}/lef")
    for path in files:
        macro = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pin = None
                site = None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and not pin and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE":
                uses[(macro, pin)] = words[1]
    return sizes, directions, uses, classes, sites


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
            "status": place.group(1) if place else "",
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

    # Rows as origin, site, orientation, count and step, in database units
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                     "count": (int(count_x), int(count_y)), "step": (int(step_x), int(step_y))})
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise SystemExit("check_floorplan: a ROW line of the DEF does not parse")

    wiring = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(M\d+|Pad)\b", text))
    return scale, die, components, pins, nets, wiring, rows


def read_used(path, faults):
    """Spares that the change used, by name, with the register held and the pins moved."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no list of used spares {path}")
    used = {}
    registers = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        where = f"{os.path.basename(path)} line {number}"
        fields = line.split("\t")
        if len(fields) != 3:
            faults.append(f"{where}: {len(fields)} tab-separated fields, not 3")
            continue
        if not fields[0] or not fields[1]:
            faults.append(f"{where}: no spare name or no register field")
            continue
        name, register, connections = fields
        pins = {}
        for word in connections.split(" "):
            pin, equals, net = word.partition("=")
            if not pin or not equals or not net or pin in pins:
                faults.append(f"{where}: {name}: {word or 'empty'} is not a new pin=net")
                pins = None
                break
            pins[pin] = net
        if pins is None:
            continue
        if name in used:
            faults.append(f"{where}: {name} is listed already on {used[name]['where']}")
            continue
        if register != "-" and register in registers:
            faults.append(f"{where}: {name} holds {register}, which {registers[register]} holds already")
            continue
        registers[register] = name
        used[name] = {"register": register, "pins": pins, "where": where}
    if not used and not faults:
        faults.append(f"{os.path.basename(path)}: lists no spare")
    return used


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


def band_box(settings, scale, edge, centres):
    """Box of an edge's band in database units, over its pins' centres along the edge."""
    margin = float(settings["core_margin"])
    core = [round(value * scale) for value in (margin, margin, margin + float(settings["core_width"]),
                                                margin + float(settings["core_height"]))]
    overhang = round(float(settings["port_band_overhang"]) * scale)
    depth = round(float(settings[f"port_band_{edge}"]) * scale)
    low = max(min(centres) - overhang, core[1] if edge in ("west", "east") else core[0])
    high = min(max(centres) + overhang, core[3] if edge in ("west", "east") else core[2])
    return {"west": (core[0], low, core[0] + depth, high),
            "east": (core[2] - depth, low, core[2], high),
            "north": (low, core[3] - depth, high, core[3]),
            "south": (low, core[1], high, core[1] + depth)}[edge]


def port_nets(nets):
    """Net of every port by name, and the pins and nets of every cell."""
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin.replace("\\", "")] = net
            else:
                pin_nets.setdefault(("inst", inst), []).append((pin, net))
    return pin_nets


def instance_pins(inst, pin_nets):
    return pin_nets.get(("inst", inst), [])


def check_bands(settings, scale, die, components, pins, nets, directions, faults):
    """Port registers of every edge inside that edge's band; returns the bands' boxes."""
    margin = float(settings["core_margin"])
    core = [round(value * scale) for value in (margin, margin, margin + float(settings["core_width"]),
                                                margin + float(settings["core_height"]))]
    levels = int(settings["port_logic_levels"])
    masters = {component["name"]: component["master"] for component in components}
    places = {component["name"]: component for component in components}

    pin_nets = port_nets(nets)
    unstitched = []
    bands = {}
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
        band = band_box(settings, scale, edge, centres)
        bands[edge] = band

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

        # Registers along the edge within the window of their own pins
        # Scan ports are left out, since the stitching picks their chain ends from the band
        limit = settings["port_window_limit"][edge]
        axis = "y" if edge in ("west", "east") else "x"
        distances = [entry for entry in window_distances(edge, registers, places, ports, scale) if not entry[1].startswith("scan_")]
        beyond = [entry for entry in distances if entry[0] > round(limit * scale)]
        for distance, port, inst, middle, centre in beyond:
            faults.append(f"{inst}: register of {port} at {axis} {middle / scale:.3f} lies {distance / scale:.2f} um along the {edge} edge "
                          f"from its pin at {axis} {centre / scale:.3f}, beyond the window of {limit:.2f} um")
        if distances:
            distance, port, inst, middle, centre = distances[0]
            print(f"check_floorplan: {edge} window: farthest register {distance / scale:.2f} um along the edge from its pin, {inst} of {port} "
                  f"at {axis} {middle / scale:.3f} against {centre / scale:.3f}, limit {limit:.2f} um, {len(beyond)} beyond")

    if unstitched:
        if len(unstitched) != int(settings.get("scan_chains", 0)) * 2:
            faults.append(f"scan ports {' '.join(unstitched)} reach no register, but the other chains are stitched")
        else:
            print(f"check_floorplan: scan chains not stitched yet, so their {len(unstitched)} end registers are checked on a stitched layout")
    return bands


def window_distances(edge, registers, places, ports, scale):
    """Distance along the edge from every port register's centre to its pin's centre, farthest first, in database units."""
    along = 1 if edge in ("west", "east") else 0
    centres = {pin["name"]: pin["centre"][along] for pin in ports}
    distances = []
    for inst, port_names in registers.items():
        component = places[inst]
        origin = component["y"] if along else component["x"]
        middle = round((origin + component["size"][along] / 2) * scale)
        for port in port_names:
            distances.append((abs(middle - centres[port]), port, inst, middle, centres[port]))
    return sorted(distances, key=lambda entry: (-entry[0], entry[1]))


def drivers_of(net, nets, masters, directions):
    return [(inst, pin) for inst, pin in nets.get(net, [])
            if inst != "PIN" and directions.get((masters.get(inst), pin)) == "OUTPUT"]


def signal_pins(master, direction, master_pins, directions, uses):
    return [pin for pin in master_pins.get(master, [])
            if directions.get((master, pin)) == direction and uses.get((master, pin), "SIGNAL") == "SIGNAL"]


def trace_to_port(net, port, passes, context, memo):
    """Inversions between a port and a net through the cells that `passes` matches, or the reason it fails."""
    nets, pin_nets, masters, directions, master_pins, uses = context
    path = []
    inversions = 0
    result = None
    for _ in range(TRACE_DEPTH):
        if net in memo:
            result = memo[net]
            break
        path.append((net, inversions))
        if ("PIN", port) in nets.get(net, []):
            result = (0, None)
            break
        drivers = drivers_of(net, nets, masters, directions)
        if len(drivers) != 1:
            result = (None, f"net {net} has {len(drivers)} drivers")
            break
        inst = drivers[0][0]
        master = masters[inst]
        inputs = signal_pins(master, "INPUT", master_pins, directions, uses)
        if not passes.match(master) or len(inputs) != 1:
            result = (None, f"net {net} is driven by {inst} ({master})")
            break
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        net = pin_nets.get((inst, inputs[0]))
        if net is None:
            result = (None, f"input {inputs[0]} of {inst} is open")
            break
    if result is None:
        result = (None, f"no port {port} within {TRACE_DEPTH} cells")
    # Remember every net on the way with its own count of inversions to the port
    if result[0] is not None:
        result = (result[0] + inversions, None)
    for seen, count in path:
        memo[seen] = (result[0] - count, None) if result[0] is not None else result
    return result


def chain_source(flop, context):
    """Reason a spare flop's SI is not driven by a chain through buffers, or None."""
    nets, pin_nets, masters, directions, master_pins, uses = context
    net = pin_nets.get((flop, "SI"))
    inversions = 0
    for _ in range(TRACE_DEPTH):
        if net is None:
            return "SI is open"
        drivers = drivers_of(net, nets, masters, directions)
        if len(drivers) != 1:
            return f"SI net {net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        master = masters[inst]
        if inst == flop:
            return "SI is driven by its own QN"
        if SCAN_IN_BUFFER.match(inst) or (master.startswith("SDFH") and pin == "QN"):
            return f"SI is driven by {inst} {pin} through {inversions} inverters" if inversions % 2 else None
        inputs = signal_pins(master, "INPUT", master_pins, directions, uses)
        if not SCAN_BUFFERS.match(master) or len(inputs) != 1:
            return f"SI net {net} is driven by {inst} {pin} ({master})"
        inversions += master.startswith(("INV", "CKINV"))
        net = pin_nets.get((inst, inputs[0]))
    return f"SI reaches no chain within {TRACE_DEPTH} cells"


def chain_sink(flop, context, functional=None):
    """Reason a spare flop's QN is not read by exactly one chain successor, or None.

    Loads outside the chain fail, unless a `functional` list is given to collect them.
    """
    nets, pin_nets, masters, directions, master_pins, uses = context
    net = pin_nets.get((flop, "QN"))
    if net is None:
        return "QN is open"
    successors = []
    frontier = [(net, 0)]
    for _ in range(TRACE_DEPTH):
        following = []
        for net, inversions in frontier:
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if functional is not None and not pin.startswith("scan_"):
                        functional.append((inst, pin))
                        continue
                    return f"QN reaches port {pin} without a scan output buffer"
                master = masters.get(inst)
                if master is None:
                    return f"QN net {net} names {inst}, which is no component"
                if directions.get((master, pin)) != "INPUT":
                    continue
                if inst == flop:
                    return "QN reaches its own SI"
                if SCAN_OUT_BUFFER.match(inst) or (master.startswith("SDFH") and pin == "SI"):
                    if inversions % 2:
                        return f"QN reaches {inst} {pin} through {inversions} inverters"
                    successors.append(inst)
                    continue
                outputs = signal_pins(master, "OUTPUT", master_pins, directions, uses)
                if not SCAN_BUFFERS.match(master) or len(outputs) != 1:
                    if functional is not None:
                        functional.append((inst, pin))
                        continue
                    return f"QN reaches {inst} {pin} ({master}), which is not in a chain"
                if (inst, outputs[0]) in pin_nets:
                    following.append((pin_nets[(inst, outputs[0])], inversions + master.startswith(("INV", "CKINV"))))
        frontier = following
        if not frontier:
            break
    if len(successors) != 1:
        return f"QN reaches {len(successors)} chain successors, not one"
    return None


def check_spares(settings, scale, components, pins, nets, rows, library, bands, faults, used_path=None):
    """Spare clusters: kinds and masters, places, tied inputs, flops, reach and area.

    Spares in the list at `used_path` keep the pins that the change moved on the nets it names.
    """
    sizes, directions, uses, classes, sites = library
    cluster = settings["spare_cluster"]
    order = [kind for kind, _ in cluster]
    wanted = dict(cluster)
    for kind, master in cluster:
        if master not in sizes:
            faults.append(f"spare_cluster: no LEF macro {master} for {kind}")
    ties = [kind for kind, master in cluster if master.startswith("TIELO")]
    flops = [kind for kind, master in cluster if master.startswith("SDFH")]
    if len(ties) != 1:
        faults.append(f"spare_cluster holds {len(ties)} tie-low cells, not one")
        return
    tie = ties[0]
    masters = {component["name"]: component["master"] for component in components}
    master_pins = {}
    for master, pin in directions:
        master_pins.setdefault(master, []).append(pin)

    # Spares by kind and cluster
    clusters = {}
    for component in components:
        if not component["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match or match.group(3) not in wanted:
            faults.append(f"{component['name']}: spare of no kind in spare_cluster")
            continue
        clusters.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = component
    counts = {kind: sum(kind in cells for cells in clusters.values()) for kind in order}
    print(f"check_floorplan: spares: {len(clusters)} clusters, {sum(counts.values())} cells: "
          + ", ".join(f"{counts[kind]} {kind}" for kind in order))
    if not clusters:
        faults.append("no spare cells in the layout")
        return

    # Listed spares: names, kinds, registers and pins
    used_faults = []
    used = read_used(used_path, used_faults) if used_path else {}
    listed = {}
    spares = {cell["name"]: (kind, cell) for cells in clusters.values() for kind, cell in cells.items()}
    for name, entry in sorted(used.items()):
        where = entry["where"]
        if name not in spares:
            used_faults.append(f"{where}: {name} is no spare of the layout")
            continue
        kind, cell = spares[name]
        master = cell["master"]
        if kind == tie:
            used_faults.append(f"{where}: {name} is the tie cell, which stays to feed the cluster's free inputs")
            continue
        if kind in flops:
            movable = ["D", "QN"]
            if entry["register"] == "-":
                used_faults.append(f"{where}: flop {name} names no register")
                continue
        else:
            movable = signal_pins(master, "INPUT", master_pins, directions, uses) + signal_pins(master, "OUTPUT", master_pins, directions, uses)
            if entry["register"] != "-":
                used_faults.append(f"{where}: gate {name} names a register {entry['register']}")
                continue
        unknown = [pin for pin in entry["pins"] if pin not in movable]
        if unknown:
            used_faults.append(f"{where}: {name} ({master}) has no pin {' '.join(unknown)} that the change can move, only {' '.join(movable)}")
            continue
        required = movable if kind in flops else signal_pins(master, "OUTPUT", master_pins, directions, uses)
        missing = [pin for pin in required if pin not in entry["pins"]]
        if missing:
            used_faults.append(f"{where}: {name} does not list {' '.join(missing)}")
            continue
        listed[name] = entry["pins"]

    # Grid over the core, centred
    core = [round(value * scale) for value in (float(settings["core_margin"]), float(settings["core_margin"]),
                                                float(settings["core_margin"]) + float(settings["core_width"]),
                                                float(settings["core_margin"]) + float(settings["core_height"]))]
    pitch_x = round(float(settings["spare_pitch_x"]) * scale)
    pitch_y = round(float(settings["spare_pitch_y"]) * scale)
    columns = (core[2] - core[0]) // pitch_x
    grid_rows = (core[3] - core[1]) // pitch_y
    offset_x = core[0] + ((core[2] - core[0]) - (columns - 1) * pitch_x) // 2
    offset_y = core[1] + ((core[3] - core[1]) - (grid_rows - 1) * pitch_y) // 2
    print(f"check_floorplan: spare grid {columns} x {grid_rows} points at {pitch_x / scale:.3f} x {pitch_y / scale:.3f} um: "
          f"{len(clusters)} clusters, {columns * grid_rows - len(clusters)} points without one")

    # Port bands and clock keep-out
    keep_outs = []
    for edge in BAND_EDGES:
        if edge in bands:
            keep_outs.append((f"{edge} band", bands[edge]))
        else:
            faults.append(f"spares: no {edge} band to keep the clusters out of")
    clock = next((pin for pin in pins if pin["name"] == "clk"), None)
    if clock is None or clock["centre"] is None:
        faults.append("spares: no placed clk pin for the clock keep-out")
    else:
        half = round(float(settings["spare_clock_keep_out"]) * scale)
        x, y = clock["centre"]
        keep_outs.append(("clock keep-out", (x - half, y - half, x + half, y + half)))
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row["y"], []).append(row)

    # Place of every cluster
    centres = []
    worst = [0, 0]
    for (column, row), cells in sorted(clusters.items()):
        name = f"spare_{column}_{row}"
        missing = [kind for kind in order if kind not in cells]
        if missing:
            faults.append(f"{name}: cluster lacks {' '.join(missing)}")
        for kind, cell in cells.items():
            if cell["master"] != wanted[kind]:
                faults.append(f"{cell['name']}: master {cell['master']}, not {wanted[kind]}")
            if cell["status"] != "FIXED":
                faults.append(f"{cell['name']}: {cell['status'] or 'not placed'}, not FIXED")
        placed = [cells[kind] for kind in order if kind in cells and cells[kind]["placed"] and cells[kind]["master"] in sizes]
        if not placed:
            continue
        boxes = [(round(cell["x"] * scale), round(cell["y"] * scale),
                  round((cell["x"] + sizes[cell["master"]][0]) * scale), round((cell["y"] + sizes[cell["master"]][1]) * scale))
                 for cell in placed]
        if len({box[1] for box in boxes}) > 1 or len({cell["orient"] for cell in placed}) > 1:
            faults.append(f"{name}: cells in {len({box[1] for box in boxes})} rows with {len({cell['orient'] for cell in placed})} orientations")
        for index in range(1, len(placed)):
            if boxes[index][0] != boxes[index - 1][2] or boxes[index][1] != boxes[index - 1][1]:
                faults.append(f"{placed[index]['name']}: at ({placed[index]['x']:.3f}, {placed[index]['y']:.3f}), "
                              f"not abutting {placed[index - 1]['name']} at ({boxes[index - 1][2] / scale:.3f}, {boxes[index - 1][1] / scale:.3f})")
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres.append((name, centre))
        if column >= columns or row >= grid_rows:
            faults.append(f"{name}: no such point on the {columns} x {grid_rows} grid")
            continue
        point = (offset_x + column * pitch_x, offset_y + row * pitch_y)
        offset = (centre[0] - point[0], centre[1] - point[1])
        worst = [max(worst[0], abs(offset[0])), max(worst[1], abs(offset[1]))]
        if abs(offset[0]) > pitch_x / 2 or abs(offset[1]) > pitch_y / 2:
            faults.append(f"{name}: centre ({centre[0] / scale:.3f}, {centre[1] / scale:.3f}) lies {offset[0] / scale:+.3f}, "
                          f"{offset[1] / scale:+.3f} um from its grid point ({point[0] / scale:.3f}, {point[1] / scale:.3f}), "
                          f"beyond half a pitch")
        home = [piece for piece in rows_at.get(box[1], [])
                if piece["x"] <= box[0] and box[2] <= piece["x"] + piece["count"][0] * piece["step"][0]]
        if not home:
            faults.append(f"{name}: not within one row piece at y {box[1] / scale:.3f}")
        elif placed[0]["orient"] != home[0]["orient"] or (box[0] - home[0]["x"]) % home[0]["step"][0]:
            faults.append(f"{name}: at x {box[0] / scale:.3f} {placed[0]['orient']}, off the sites of {home[0]['name']} "
                          f"({home[0]['orient']})")
        for what, area in keep_outs:
            if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]:
                faults.append(f"{name}: overlaps the {what} x {area[0] / scale:.2f} to {area[2] / scale:.2f}, "
                              f"y {area[1] / scale:.2f} to {area[3] / scale:.2f}")
    print(f"check_floorplan: spare clusters within {worst[0] / scale:.3f} um in x and {worst[1] / scale:.3f} um in y "
          f"of their grid points, half a pitch {pitch_x / 2 / scale:.3f} and {pitch_y / 2 / scale:.3f} um")

    # Gate inputs on the cluster's low net, gate outputs open
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    tied = 0
    open_outputs = 0
    for (column, row), cells in sorted(clusters.items()):
        low = f"spare_{column}_{row}_low"
        expected = set()
        for kind, cell in cells.items():
            master = cell["master"]
            if kind == tie:
                expected.add((cell["name"], "L"))
                if pin_nets.get((cell["name"], "L")) != low:
                    faults.append(f"{cell['name']}: output L on {pin_nets.get((cell['name'], 'L'), 'no net')}, not {low}")
                continue
            moved = listed.get(cell["name"], {})
            inputs = ["D"] if kind in flops else signal_pins(master, "INPUT", master_pins, directions, uses)
            for pin in inputs:
                if pin in moved:
                    continue
                expected.add((cell["name"], pin))
                if pin_nets.get((cell["name"], pin)) != low:
                    (used_faults if moved else faults).append(f"{cell['name']}: input {pin} on {pin_nets.get((cell['name'], pin), 'no net')}, not {low}")
                else:
                    tied += 1
            if kind in flops:
                continue
            for pin in signal_pins(master, "OUTPUT", master_pins, directions, uses):
                if pin in moved:
                    continue
                net = pin_nets.get((cell["name"], pin))
                if net is not None and len(nets[net]) > 1:
                    faults.append(f"{cell['name']}: output {pin} on net {net} with {len(nets[net]) - 1} other pins, not open")
                else:
                    open_outputs += 1
        if low not in nets:
            faults.append(f"{low}: no such net")
            continue
        for inst, pin in nets[low]:
            if (inst, pin) not in expected:
                faults.append(f"{low}: holds {'port' if inst == 'PIN' else inst} {pin}, outside its cluster's inputs")
    print(f"check_floorplan: spare inputs: {tied} on their clusters' low nets; spare gate outputs: {open_outputs} open")

    # Flops: scan enable, clock, chain
    context = (nets, pin_nets, masters, directions, master_pins, uses)
    spare_flops = [cells[kind]["name"] for cells in clusters.values() for kind in flops if kind in cells]
    stitched = any(pin == "SI" and masters.get(inst, "").startswith("SDFH") and not inst.startswith("spare_")
                   for inst, pin in pin_nets)
    enable_memo = {}
    clock_memo = {}
    good = {"SE": 0, "CLK": 0, "chain": 0}
    for flop in sorted(spare_flops):
        for pin, port, passes in (("SE", "scan_en", re.compile(r"^(BUF|HB|INV|CKINV)")), ("CLK", "clk", re.compile(r"^(BUF|INV|CKINV)"))):
            net = pin_nets.get((flop, pin))
            if net is None:
                faults.append(f"{flop}: {pin} is open")
                continue
            inversions, reason = trace_to_port(net, port, passes, context, enable_memo if pin == "SE" else clock_memo)
            if reason:
                faults.append(f"{flop}: {pin} on {net} does not come from {port} through buffers, {reason}")
            elif inversions % 2:
                faults.append(f"{flop}: {pin} on {net} is {port} inverted")
            else:
                good[pin] += 1
        if stitched:
            reason = chain_source(flop, context) or (None if flop in listed else chain_sink(flop, context))
            if reason:
                faults.append(f"{flop}: not in a chain, {reason}")
            else:
                good["chain"] += 1
        else:
            connected = [(pin, pin_nets[(flop, pin)]) for pin in ("SI", "QN")
                         if (flop, pin) in pin_nets and len(nets[pin_nets[(flop, pin)]]) > 1]
            for pin, net in connected:
                faults.append(f"{flop}: {pin} on net {net} before the chains are stitched")
            if not connected:
                good["chain"] += 1
    if stitched:
        chained = f"{good['chain']} in chains"
    else:
        print("check_floorplan: spare flops not yet in chains: the chains are stitched after placement and checked on the routed layout")
        chained = f"{good['chain']} with SI and QN open"
    print(f"check_floorplan: spare flops: {len(spare_flops)}, {good['SE']} with SE on the scan_en tree, "
          f"{good['CLK']} with CLK on the ungated clock, {chained}")

    # Used spares: moved pins on their listed nets
    if used_path:
        for name, moved in sorted(listed.items()):
            kind, cell = spares[name]
            master = cell["master"]
            for pin, wanted_net in sorted(moved.items()):
                net = pin_nets.get((name, pin))
                output = kind not in flops and directions.get((master, pin)) == "OUTPUT"
                if net != wanted_net:
                    used_faults.append(f"{name}: {'output' if output or pin == 'QN' else 'input'} {pin} on {net or 'no net'}, listed on {wanted_net}")
                    continue
                if pin == "QN":
                    continue
                if net == f"{name.rsplit('_', 1)[0]}_low":
                    used_faults.append(f"{name}: {pin} listed on {net}, its cluster's low net")
                    continue
                drivers = drivers_of(net, nets, masters, directions)
                if output:
                    loads = [(inst, other) for inst, other in nets[net] if inst == "PIN" or directions.get((masters.get(inst), other)) == "INPUT"]
                    if not loads:
                        used_faults.append(f"{name}: output {pin} on {net}, which has no load")
                    if drivers != [(name, pin)]:
                        used_faults.append(f"{name}: output {pin} on {net}, which has {len(drivers)} drivers")
                elif not drivers and not any(inst == "PIN" for inst, _ in nets[net]):
                    used_faults.append(f"{name}: input {pin} on {net}, which has no driver")

            # Listed flop: one chain successor, functional loads beside it
            if kind in flops and pin_nets.get((name, "QN")) == moved["QN"]:
                functional = []
                reason = chain_sink(name, context, functional)
                if reason:
                    used_faults.append(f"{name}: not in a chain, {reason}")
                elif not functional:
                    used_faults.append(f"{name}: QN on {moved['QN']} reaches its chain successor only, no functional load")
        gates = sum(spares[name][0] not in flops for name in listed)
        state = f"{len(used_faults)} faults" if used_faults else "rules held"
        print(f"check_floorplan: used spares: {len(used)} listed ({gates} gates, {len(listed) - gates} flops), {state}")
        faults.extend(used_faults)

    # Reach: every site's centre to the nearest cluster's centre
    if not centres:
        faults.append("spares: no placed cluster to measure the reach from")
        return
    centre_x = numpy.array([centre[0] for _, centre in centres])
    centre_y = numpy.array([centre[1] for _, centre in centres])
    farthest = (-1.0, None, None, None)
    count = 0
    for row in rows:
        if row["site"] not in sites:
            faults.append(f"{row['name']}: no LEF size for site {row['site']}")
            continue
        site_width, site_height = (round(value * scale) for value in sites[row["site"]])
        xs = row["x"] + row["step"][0] * numpy.arange(row["count"][0]) + site_width / 2
        for step in range(row["count"][1]):
            y = row["y"] + step * row["step"][1] + site_height / 2
            distance = numpy.abs(xs[:, None] - centre_x[None, :]) + numpy.abs(y - centre_y)[None, :]
            nearest = distance.min(axis=1)
            index = int(nearest.argmax())
            count += len(xs)
            if nearest[index] > farthest[0]:
                farthest = (nearest[index], (xs[index], y), row["name"], centres[int(distance[index].argmin())][0])
    if farthest[1] is None:
        faults.append("spares: the DEF has no rows to measure the reach over")
        return
    limit = float(settings["spare_reach"])
    reach, (x, y), row_name, nearest = farthest
    print(f"check_floorplan: spare reach {reach / scale:.2f} um at most over {count} sites, from the site centred at "
          f"({x / scale:.3f}, {y / scale:.3f}) in {row_name} to {nearest}, limit {limit:.2f} um")
    if reach / scale > limit:
        faults.append(f"spare reach {reach / scale:.2f} um from ({x / scale:.3f}, {y / scale:.3f}) to {nearest} is above {limit:.2f} um")

    # Spare share of the standard cells
    spare_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1]
                     for cells in clusters.values() for cell in cells.values() if cell["master"] in sizes)
    cell_area = 0.0
    for component in components:
        kind = classes.get(component["master"])
        if component["master"] in sizes and kind is None:
            faults.append(f"{component['name']}: no LEF class for {component['master']}")
        elif kind and kind.split()[0] == "CORE" and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cell_area += sizes[component["master"]][0] * sizes[component["master"]][1]
    share = 100.0 * spare_area / cell_area if cell_area else 100.0
    limit = float(settings["spare_area_max_pct"])
    print(f"check_floorplan: spare area {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells, limit {limit:.1f}%")
    if share > limit:
        faults.append(f"spare area {spare_area:.1f} um2 is {share:.2f}% of the standard cells, above {limit:.1f}%")


def overlaps(a, b):
    a = [round(value * 1000) for value in a]
    b = [round(value * 1000) for value in b]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    arguments = sys.argv[1:]
    used_path = None
    if "--used" in arguments:
        index = arguments.index("--used")
        used_path = arguments[index + 1] if index + 1 < len(arguments) else None
        del arguments[index:index + 2]
    if len(arguments) != 2 or (used_path is None and "--used" in sys.argv):
        raise SystemExit("usage: check_floorplan.py [--used USED.tsv] PLACED.def settings.tcl")
    def_path, settings_path = arguments
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    settings = read_settings(settings_path)
    library = read_sizes(platform)
    sizes, directions = library[:2]
    scale, die, components, pins, nets, wiring, rows = read_def(def_path)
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
    bands = check_bands(settings, scale, die, components, pins, nets, directions, faults)

    # Spare array: kinds, places, ties, flops, reach and area
    check_spares(settings, scale, components, pins, nets, rows, library, bands, faults, used_path)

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
