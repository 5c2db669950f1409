#!/usr/bin/env python3
"""Floorplan check against faulty copies of the layout."""

import argparse
import concurrent.futures
import fnmatch
import itertools
import os
import re
import subprocess
import sys

import check_floorplan

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def span(text, name):
    match = re.search(rf"^{name} \d+ ;.*?^END {name}$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"floorplan_faults: FAIL, the DEF has no {name} section")
    return match.start(), match.end()


def net_entries(text):
    """Name, connections and place of every net."""
    start, end = span(text, "NETS")
    entries = []
    for match in re.finditer(r"^\s+- (\S+)(.*?);", text[start:end], re.S | re.M):
        head = match.group(2).split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        entries.append((match.group(1), connections, start + match.start(1), start + match.end(1)))
    return entries


def spare_cells(text):
    """Fixed spare cells with their cluster's column and row."""
    start, end = span(text, "COMPONENTS")
    cells = re.findall(r"^\s+- (spare_(\d+)_(\d+)_\w+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", text[start:end], re.M)
    if not cells:
        raise SystemExit("floorplan_faults: FAIL, the DEF has no fixed spare cells")
    return cells


def first_cluster(text):
    """Cells of the first spare cluster by name, with their masters and places."""
    cells = spare_cells(text)
    column, row = min((int(cell[1]), int(cell[2])) for cell in cells)
    return [(cell[0], cell[3], int(cell[4]), int(cell[5]), cell[6]) for cell in cells
            if (int(cell[1]), int(cell[2])) == (column, row)], f"spare_{column}_{row}"


def read_used(path):
    """Listed spares in order, each with its register and its moved pins."""
    used = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        pins = dict(word.partition("=")[::2] for word in fields[-1].split(" "))
        if len(fields) != 3 or not all(pins) or not all(pins.values()):
            raise SystemExit(f"floorplan_faults: FAIL, line {number} of {path} is not a spare, a register and pin=net words")
        used.append((fields[0], fields[1], pins))
    return used


def connect(text, entries, net, inst, pin):
    """Text with a connection added at the head of a net."""
    end = next(place for name, _, _, place in entries if name == net)
    return text[:end] + f" ( {inst} {pin} )" + text[end:]


def move(text, inst, pin, net):
    """Text with a pin taken off its net and put at the head of another."""
    start, end = span(text, "NETS")
    loose = text[:start] + re.sub(rf"\(\s*{re.escape(inst)}\s+{pin}\s*\)\s*", "", text[start:end], count=1) + text[end:]
    return connect(loose, net_entries(loose), net, inst, pin)


def mutants(text, used=None):
    """Faulty copies of the layout, each with the fault line that the check must print."""
    cells, cluster = first_cluster(text)
    listed = {name for name, _, _ in used or []}
    entries = net_entries(text)
    low = f"{cluster}_low"
    low_pins = next((connections for name, connections, _, _ in entries if name == low), None)
    if not low_pins:
        raise SystemExit(f"floorplan_faults: FAIL, the DEF has no net {low}")
    masters = {name: master for name, master, _, _, _ in cells}

    # Pick a live net between cells outside the spares
    live = next((name for name, connections, _, _ in entries
                 if len(connections) >= 2 and all(inst != "PIN" and not inst.startswith("spare_") for inst, _ in connections)), None)
    if live is None:
        raise SystemExit("floorplan_faults: FAIL, no live net to connect a spare to")

    # Match the net as the check prints it, without the DEF's escapes
    shown = re.escape(live.replace("\\", ""))

    # Move the cluster's rightmost cell one site to the right
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not step:
        raise SystemExit("floorplan_faults: FAIL, the DEF has no rows")
    name, master, x, y, orient = max(cells, key=lambda cell: cell[2])
    line = re.compile(rf"^(\s+- {re.escape(name)} {master} \+ FIXED \( )-?\d+ (-?\d+ \) \w+ ;)", re.M)
    moved = line.sub(lambda match: f"{match.group(1)}{x + int(step.group(1))} {match.group(2)}", text, count=1)
    yield "moved", moved, rf"FAIL {name}: at \([-0-9.]+, [-0-9.]+\), not abutting "

    # Connect the output of the first gate on the low net to the live net
    gates = list(dict.fromkeys(inst for inst, _ in low_pins if inst in masters and inst not in listed
                               and not masters[inst].startswith(("TIELO", "SDFH"))))
    if len(gates) < 2:
        raise SystemExit(f"floorplan_faults: FAIL, {low} ties fewer than two gates")
    driven = connect(text, entries, live, gates[0], "Y")
    yield "output", driven, rf"FAIL {gates[0]}: output Y on net {shown} with \d+ other pins, not open"

    # Move the last gate input of the low net onto the live net
    inst, pin = next((inst, pin) for inst, pin in reversed(low_pins) if inst in gates)
    loose = move(text, inst, pin, live)
    yield "input", loose, rf"FAIL {inst}: input {pin} on {shown}, not {low}"
    if used is None:
        return

    # Listed spares as the check sees them, with the DEF's names of their nets
    spares = {cell[0]: cell[3] for cell in spare_cells(text)}
    names = {name.replace("\\", ""): name for name, _, _, _ in entries}
    for name, _, pins in used:
        missing = [net for net in pins.values() if net not in names]
        if name not in spares or missing:
            raise SystemExit(f"floorplan_faults: FAIL, listed {name} is no spare or names nets {' '.join(missing)} that the DEF lacks")
    gates = [(name, pins) for name, _, pins in used if not spares[name].startswith(("TIELO", "SDFH")) and "Y" in pins]
    flops = [(name, pins) for name, _, pins in used if spares[name].startswith("SDFH") and "QN" in pins]

    # Join a free gate's output to the live net, in the cluster of a listed gate
    if not gates:
        for name in ("free_output", "used_output", "tied_input"):
            yield name, None, "the list holds no gate"
    else:
        gate, pins = gates[0]
        cluster = gate.rsplit("_", 1)[0]
        free = next((inst for inst, _ in next(connections for name, connections, _, _ in entries if name == f"{cluster}_low")
                     if inst in spares and inst not in listed and not spares[inst].startswith(("TIELO", "SDFH"))), None)
        if free is None:
            yield "free_output", None, f"{cluster} has no free gate left"
        else:
            yield "free_output", connect(text, entries, live, free, "Y"), rf"FAIL {free}: output Y on net {shown} with \d+ other pins, not open"

        # Move a listed gate's output to the live net
        yield "used_output", move(text, gate, "Y", live), rf"FAIL {gate}: output Y on {shown}, listed on {re.escape(pins['Y'])}"

        # Put a listed gate input back on its cluster's low net
        gate, pins = next(((name, pins) for name, pins in gates if set(pins) - {"Y"}), (None, None))
        if gate is None:
            yield "tied_input", None, "no listed gate moves an input"
        else:
            pin = sorted(set(pins) - {"Y"})[0]
            low = f"{gate.rsplit('_', 1)[0]}_low"
            yield "tied_input", move(text, gate, pin, low), rf"FAIL {gate}: input {pin} on {low}, listed on {re.escape(pins[pin])}"

    # Give a listed flop the scan input of a flop outside the spares as a second successor
    if not flops:
        yield "second_successor", None, "the list holds no flop"
        return
    flop, pins = flops[0]
    chain = names[pins["QN"]]
    other = next(((inst, pin) for name, connections, _, _ in entries if name != chain for inst, pin in connections
                  if pin == "SI" and not inst.startswith("spare_")), None)
    if other is None:
        yield "second_successor", None, "no scan input outside the spares"
    else:
        yield "second_successor", move(text, *other, chain), rf"FAIL {flop}: not in a chain, QN reaches 2 chain successors, not one"


def window_mutant(text, def_path, settings_path):
    """Layout with a port register moved along its edge past the window, inside its band, and the fault line."""
    settings = check_floorplan.read_settings(settings_path)
    sizes, directions, _, _, sites = check_floorplan.read_sizes(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    scale, _, components, pins, nets, _, rows = check_floorplan.read_def(def_path)
    if not rows or rows[0]["site"] not in sites:
        raise SystemExit("floorplan_faults: FAIL, the DEF has no rows of a known site")
    site_width, site_height = (round(value * scale) for value in sites[rows[0]["site"]])
    masters = {component["name"]: component["master"] for component in components}
    places = {component["name"]: component for component in components}
    pin_nets = check_floorplan.port_nets(nets)
    levels = int(settings["port_logic_levels"])

    # Take the first port, by edge and name, whose own register can move past the window inside the band
    for edge in check_floorplan.BAND_EDGES:
        ports = sorted((pin for pin in pins if pin["centre"] is not None and not pin["name"].startswith("scan_")
                        and any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in settings["port_band_ports"][edge])),
                       key=lambda pin: pin["name"])
        if not ports:
            continue
        limit = round(settings["port_window_limit"][edge] * scale)
        along = 1 if edge in ("west", "east") else 0
        band = check_floorplan.band_box(settings, scale, edge, [pin["centre"][along] for pin in ports])

        # Move by two rows on the west and east edges, so the register keeps its row's orientation
        step = 2 * site_height if along else site_width
        for pin in ports:
            found = check_floorplan.trace_port(pin["name"], edge in ("east", "south"), nets, pin_nets, masters, directions, levels)
            if len(found) != 1:
                continue
            component = places[found[0]]
            width = sizes[component["master"]][along]
            low = component["y"] if along else component["x"]
            origin, size = round(low * scale), round(width * scale)
            offset = round((low + width / 2) * scale) - pin["centre"][along]
            if abs(offset) > limit:
                continue
            for sign in (1, -1) if offset >= 0 else (-1, 1):
                shift = sign * step * ((limit - sign * offset) // step + 1)
                if band[along] <= origin + shift and origin + shift + size <= band[along + 2]:
                    break
            else:
                continue
            x, y = (round(component["x"] * scale), round(component["y"] * scale))
            x, y = (x, y + shift) if along else (x + shift, y)
            start, end = span(text, "COMPONENTS")
            line = next((match for match in re.finditer(r"^(\s+- (\S+) \S+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", text[start:end], re.M)
                         if match.group(2).replace("\\", "") == found[0]), None)
            if line is None:
                raise SystemExit(f"floorplan_faults: FAIL, register {found[0]} has no placed line in the DEF")
            moved = text[:start + line.start()] + f"{line.group(1)}{x} {y}{line.group(3)}" + text[start + line.end():]
            axis = "y" if along else "x"
            expected = (rf"FAIL {re.escape(found[0])}: register of {re.escape(pin['name'])} at {axis} [-0-9.]+ lies [0-9.]+ um "
                        rf"along the {edge} edge from its pin at {axis} [-0-9.]+, beyond the window of {limit / scale:.2f} um")
            return moved, expected
    return None, "no port register can move past its edge's window limit inside its band"


def run(def_path, settings, log, used_path=None):
    used = ["--used", used_path] if used_path else []
    result = subprocess.run([sys.executable, CHECK] + used + [def_path, settings], capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--used", help="list of the spares that the change used")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_path).read()
    used = read_used(args.used) if args.used else None

    # Write the faulty layouts
    cases = []
    status = 0
    window = ("window", *window_mutant(text, args.def_path, args.settings))
    for name, mutant, expected in itertools.chain(mutants(text, used), [window]):
        # A fault that can't be planted leaves its rule unshown, so the run fails
        if mutant is None:
            print(f"floorplan_faults: FAIL, {name}: not planted, {expected}")
            status = 1
            continue
        if mutant == text:
            raise SystemExit(f"floorplan_faults: FAIL, the {name} fault left the layout as it was")
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as stream:
            stream.write(mutant)
        print(f"floorplan_faults: {name}: wrote {path}, expecting /{expected}/")
        cases.append((name, path, expected, args.used))

    # Name a pin that the spare's master lacks, on an unchanged layout
    gate = next((entry[0] for entry in used or [] if "Y" in entry[2]), None)
    if used is not None and gate is None:
        print("floorplan_faults: FAIL, unknown_pin: not planted, the list holds no gate")
        status = 1
    elif used is not None:
        path = os.path.join(args.out, "unknown_pin.tsv")
        with open(path, "w") as stream:
            for name, register, moved in used:
                words = [f"{pin}={net}" for pin, net in moved.items()] + (["Z=" + moved["Y"]] if name == gate else [])
                stream.write(f"{name}\t{register}\t{' '.join(words)}\n")
        expected = rf"FAIL unknown_pin\.tsv line \d+: {gate} \(\S+\) has no pin Z "
        print(f"floorplan_faults: unknown_pin: wrote {path}, expecting /{expected}/")
        cases.append(("unknown_pin", args.def_path, expected, path))

    # Check the layout and every faulty copy
    jobs = [("layout", args.def_path, None, args.used)] + cases
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = pool.map(lambda job: run(job[1], args.settings, os.path.join(args.out, f"{job[0]}.log"), job[3]), jobs)
        for (name, _, expected, _), (code, lines) in zip(jobs, results):
            if expected is None:
                if code == 0 and lines and lines[-1] == "check_floorplan: pass":
                    print(f"floorplan_faults: {name}: passes as it must")
                else:
                    print(f"floorplan_faults: FAIL, {name} does not pass: {lines[-1] if lines else 'no output'}")
                    status = 1
                continue
            found = [line for line in lines if re.search(expected, line)]
            if code != 0 and found:
                print(f"floorplan_faults: {name}: fails as it must: {found[0]}")
            else:
                print(f"floorplan_faults: FAIL, {name} exits with {code} without the expected fault: {lines[-1] if lines else 'no output'}")
                status = 1
    print("floorplan_faults: pass" if status == 0 else "floorplan_faults: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
