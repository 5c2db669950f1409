#!/usr/bin/env python3
"""Floorplan check against faulty spare clusters."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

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


def first_cluster(text):
    """Cells of the first spare cluster by name, with their masters and places."""
    start, end = span(text, "COMPONENTS")
    cells = re.findall(r"^\s+- (spare_(\d+)_(\d+)_\w+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", text[start:end], re.M)
    if not cells:
        raise SystemExit("floorplan_faults: FAIL, the DEF has no fixed spare cells")
    column, row = min((int(cell[1]), int(cell[2])) for cell in cells)
    return [(cell[0], cell[3], int(cell[4]), int(cell[5]), cell[6]) for cell in cells
            if (int(cell[1]), int(cell[2])) == (column, row)], f"spare_{column}_{row}"


def connect(text, entries, net, inst, pin):
    """Text with a connection added at the head of a net."""
    end = next(place for name, _, _, place in entries if name == net)
    return text[:end] + f" ( {inst} {pin} )" + text[end:]


def mutants(text):
    """Faulty copies of the layout, each with the fault line that the check must print."""
    cells, cluster = first_cluster(text)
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
    gates = list(dict.fromkeys(inst for inst, _ in low_pins if inst in masters and not masters[inst].startswith(("TIELO", "SDFH"))))
    if len(gates) < 2:
        raise SystemExit(f"floorplan_faults: FAIL, {low} ties fewer than two gates")
    driven = connect(text, entries, live, gates[0], "Y")
    yield "output", driven, rf"FAIL {gates[0]}: output Y on net {shown} with \d+ other pins, not open"

    # Move the last gate input of the low net onto the live net
    inst, pin = next((inst, pin) for inst, pin in reversed(low_pins) if inst in gates)
    start, end = span(text, "NETS")
    loose = text[:start] + re.sub(rf"\(\s*{re.escape(inst)}\s+{pin}\s*\)\s*", "", text[start:end], count=1) + text[end:]
    loose = connect(loose, net_entries(loose), live, inst, pin)
    yield "input", loose, rf"FAIL {inst}: input {pin} on {shown}, not {low}"


def run(def_path, settings, log):
    result = subprocess.run([sys.executable, CHECK, def_path, settings], capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_path).read()

    # Write the faulty layouts
    cases = []
    for name, mutant, expected in mutants(text):
        if mutant == text:
            raise SystemExit(f"floorplan_faults: FAIL, the {name} fault left the layout as it was")
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as stream:
            stream.write(mutant)
        print(f"floorplan_faults: {name}: wrote {path}, expecting /{expected}/")
        cases.append((name, path, expected))

    # Check the layout and every faulty copy
    status = 0
    jobs = [("layout", args.def_path, None)] + cases
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = pool.map(lambda job: run(job[1], args.settings, os.path.join(args.out, f"{job[0]}.log")), jobs)
        for (name, _, expected), (code, lines) in zip(jobs, results):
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
