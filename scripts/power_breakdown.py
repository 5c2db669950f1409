#!/usr/bin/env python3
"""Workload power by cell class, unit and register group"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_FIXED_MW = 3.0
SIGNOFF_TOLERANCE = 0.01
RECOMPUTE_TOLERANCE = 0.005
HELD_SWITCHING_LIMIT = 0.01
CANDIDATES = 40
LARGEST_GROUPS = 25

CLASSES = [
    ("sram", "SRAMs, Liberty power"),
    ("sram_fixed", "SRAMs, fixed charge"),
    ("flop_clock", "Flop clock pins"),
    ("flop_data", "Flop data"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock-tree buffers"),
    ("hold", "Hold cells"),
    ("logic", "Synthesized logic"),
    ("repair", "Timing-repair buffers"),
    ("port", "Port buffers"),
    ("physical", "Fill and tap cells"),
]
UNIT_COLUMNS = [
    ("SRAM", ("sram", "sram_fixed")),
    ("flops", ("flop_clock", "flop_data")),
    ("gates", ("clock_gate",)),
    ("tree", ("clock_tree",)),
    ("hold", ("hold",)),
    ("logic", ("logic", "repair", "port")),
]
THRESHOLDS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP_HEADER = ["pass", "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL_CELL = re.compile(r"^(A?S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|buffer|gate_clone|clone)\d+$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|scan_out_buffer_\d+)$")
HOLD_NAME = re.compile(r"^hold(dly)?\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|clkload)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+ USE (\w+)")


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def read_figures(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} can't be read: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    for key in ("power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    return report.get("name", run.name), figures


def read_powers(path, header, kinds=None):
    rows = []
    with open(need(path)) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}: header {first}, where {header} was expected")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if kinds == {"workload"} and fields[0] == "clock":
                if len(fields) != 3:
                    raise Failure(f"{where}: {len(fields)} columns in a clock line")
                rows.append(tuple(fields))
                continue
            if len(fields) != len(header):
                raise Failure(f"{where}: {len(fields)} columns, where {len(header)} were expected")
            if kinds is not None and fields[0] not in kinds:
                raise Failure(f"{where}: unknown pass '{fields[0]}'")
            split = len(header) - 4
            rows.append(tuple(fields[:split]) + tuple(number(value, where) for value in fields[split:]))
    return rows


def read_def(path):
    """Return the cells and, by net, the connections and the use."""
    cells = {}
    connections = defaultdict(list)
    uses = {}
    section = None
    net = None
    routing = False
    with open(need(path)) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise Failure(f"{path}: component line '{text}' can't be read")
                    cells[fields[1].replace("\\", "")] = fields[2]
                continue
            if text.startswith("- "):
                fields = text.split(None, 2)
                net = fields[1].replace("\\", "")
                routing = False
                text = fields[2] if len(fields) > 2 else ""
            if net is not None and not routing:
                if text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")):
                    routing = True
                else:
                    head, _, tail = text.partition("+")
                    for instance, pin in CONNECTION.findall(head):
                        connections[net].append((instance.replace("\\", ""), pin))
                    use = USE.search(text)
                    if use:
                        uses[net] = use.group(1)
                    if "+ ROUTED" in tail or "+ FIXED" in tail:
                        routing = True
            if text.endswith(";"):
                net = None
    if not cells or not connections:
        raise Failure(f"{path} has no {'components' if not cells else 'nets'}")
    return cells, connections, uses


def read_activity(path, wanted):
    """Return density and duty of the wanted pins."""
    found = {}
    other = 0
    with open(need(path)) as annotation:
        for line_number, line in enumerate(annotation, 1):
            if not line.startswith('set "::so::activity('):
                other += 1
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path} line {line_number} can't be read")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                where = f"{path} line {line_number}"
                found[name] = (number(match.group(2), where), number(match.group(3), where))
    if not found:
        raise Failure(f"{path} holds no activity of a flop output")
    if other > 20:
        raise Failure(f"{path} has {other} lines that set no activity")
    return found


def classify(name, cell, flops, tree_cells):
    if not STANDARD_CELL.search(cell):
        return "sram"
    if name in flops:
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if name in tree_cells or TREE_NAME.match(name):
        return "clock_tree"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    if REPAIR_NAME.match(name):
        return "repair"
    return "logic"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def name_pattern(name):
    return re.sub(r"\d.*", "*", name)


class Sums:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, internal, switching, leakage, count=1):
        self.count += count
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for index, row in enumerate([headers] + rows):
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--workload", type=Path, required=True, help="recomputed power of every cell, with the flop clock pins")
    parser.add_argument("--held", type=Path, required=True, help="recomputed power of the flops with their data held")
    parser.add_argument("--out", type=Path, required=True, help="report file")
    arguments = parser.parse_args()
    try:
        report = breakdown(arguments.run, arguments.workload, arguments.held)
    except (Failure, OSError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    text = "\n".join(report.lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    sys.stdout.write(text)
    if report.failures:
        for failure in report.failures:
            print(f"power_breakdown: FAIL, {failure}", file=sys.stderr)
        return 1
    progress(f"PASS, report in {arguments.out}")
    return 0


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, *lines):
        self.lines.extend(lines)


def breakdown(run, workload_table, held_table):
    report = Report()
    name, figures = read_figures(run)
    period_s = figures["period_ns"] * 1e-9

    # Read the sign-off table and the recomputation
    progress(f"reading {run / 'power/instances.tsv'}")
    instances = read_powers(run / "power/instances.tsv", INSTANCE_HEADER)
    progress(f"reading {workload_table} and {held_table}")
    recomputed = read_powers(workload_table, FLOP_HEADER, kinds={"workload"})
    normal = [row for row in recomputed if row[0] == "workload"]
    clock_pins = {row[1]: row[2] for row in recomputed if row[0] == "clock"}
    held = {row[1]: row for row in read_powers(held_table, FLOP_HEADER, kinds={"held"})}
    if not normal or not clock_pins:
        raise Failure(f"{workload_table} lacks its power or clock lines")
    if set(held) != set(clock_pins):
        raise Failure(f"{held_table} holds {len(held)} flops, {workload_table} lists {len(clock_pins)}")

    # Check the recomputation against sign-off before trusting the held pass
    signoff_total = sum(row[5] for row in instances)
    normal_total = sum(row[6] for row in normal)
    if len(normal) != len(instances):
        raise Failure(f"{len(normal)} instances recomputed, sign-off has {len(instances)}")
    recompute_error = abs(normal_total - signoff_total) / signoff_total
    if recompute_error > RECOMPUTE_TOLERANCE:
        raise Failure(f"recomputed {normal_total * 1e3:.3f} mW against sign-off's {signoff_total * 1e3:.3f} mW "
                      f"({recompute_error:.2%}, limit {RECOMPUTE_TOLERANCE:.1%})")
    normal_by_name = {row[1]: row for row in normal}

    # Read the layout's cells and clock nets
    progress(f"reading {run / 'layout/final.def'}")
    cells, connections, uses = read_def(run / "layout/final.def")
    names = {row[0] for row in instances}
    if names != set(cells):
        missing = sorted(set(cells) ^ names)[:3]
        raise Failure(f"the DEF and instances.tsv list different instances, such as {missing}")
    missing = [flop for flop in clock_pins if flop not in cells]
    if missing:
        raise Failure(f"flops missing from the DEF, such as {missing[:3]}")
    unlisted = [instance for instance, cell in cells.items() if SEQUENTIAL_CELL.match(cell) and instance not in clock_pins]
    if unlisted:
        raise Failure(f"{len(unlisted)} registers are not among the flops, such as {unlisted[:3]}")

    pin_net = {}
    drivers = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                drivers.setdefault(net, (instance, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    tree_cells = set()
    for net, use in uses.items():
        if use == "CLOCK" and net in drivers:
            instance = drivers[net][0]
            if instance != "PIN" and BUFFER_CELL.match(cells[instance]):
                tree_cells.add(instance)

    # Trace each flop clock back through the tree to a clock gate or a port
    sources = {}

    def clock_source(net):
        path = []
        while net not in sources:
            if net in path:
                raise Failure(f"clock loop through net {net}")
            path.append(net)
            instance, pin = drivers.get(net, (None, None))
            if instance is None:
                raise Failure(f"clock net {net} has no driver")
            if instance == "PIN":
                sources[net] = ("port", pin)
            elif cells[instance].startswith("ICG"):
                sources[net] = ("gate", instance)
            elif BUFFER_CELL.match(cells[instance]):
                if (instance, "A") not in pin_net:
                    raise Failure(f"clock buffer {instance} has no input net")
                net = pin_net[(instance, "A")]
                continue
            else:
                raise Failure(f"clock net {net} is driven by {instance} ({cells[instance]})")
        for step in path:
            sources[step] = sources[net]
        return sources[net]

    flop_source = {}
    for flop, pin in clock_pins.items():
        if (flop, pin) not in pin_net:
            raise Failure(f"clock pin {flop}.{pin} is on no net")
        flop_source[flop] = clock_source(pin_net[(flop, pin)])

    # Read the flops' output toggles
    progress(f"reading {run / 'activity/activity.tcl'}")
    outputs = {f"{flop}.{pin}" for flop in clock_pins for pin in ("QN", "Q")}
    activity = read_activity(run / "activity/activity.tcl", outputs)
    toggles = {}
    for flop in clock_pins:
        densities = [activity[key][0] for key in (f"{flop}.QN", f"{flop}.Q") if key in activity]
        if not densities:
            raise Failure(f"no activity of the output of {flop}")
        toggles[flop] = max(densities) * period_s

    # Sum by class and unit
    classes = defaultdict(Sums)
    units = defaultdict(lambda: defaultdict(Sums))
    thresholds = defaultdict(Sums)
    flat_patterns = defaultdict(lambda: defaultdict(int))
    srams = 0
    for instance, cell, internal, switching, leakage, total in instances:
        kind = classify(instance, cell, clock_pins, tree_cells)
        unit = units[unit_of(instance)]
        if kind == "flop":
            clock = held[instance]
            clock_internal = clock[3] + clock[4]
            for target in (classes, unit):
                target["flop_clock"].add(clock_internal, 0.0, 0.0)
                target["flop_data"].add(internal - clock[3], switching - clock[4], leakage, count=0)
        else:
            classes[kind].add(internal, switching, leakage)
            unit[kind].add(internal, switching, leakage)
        if kind == "sram":
            srams += 1
            for target in (classes, unit):
                target["sram_fixed"].add(SRAM_FIXED_MW * 1e-3, 0.0, 0.0, count=0)
        if kind in ("logic", "repair", "port", "hold", "clock_tree") and "." not in instance:
            flat_patterns[kind][name_pattern(instance)] += 1
        threshold = STANDARD_CELL.search(cell)
        if threshold and kind != "physical":
            thresholds["_" + threshold.group(1)].add(0.0, 0.0, leakage)

    total_mw = signoff_total * 1e3 + SRAM_FIXED_MW * srams
    class_total_mw = sum(sums.total for sums in classes.values()) * 1e3
    signoff_mw = figures["power_mw"]

    # Sum the flop power with and without its data
    flop_normal = Sums()
    flop_held = Sums()
    for flop in clock_pins:
        row = normal_by_name[flop]
        flop_normal.add(row[3], row[4], row[5])
        row = held[flop]
        flop_held.add(row[3], row[4], row[5])
    if flop_held.switching > HELD_SWITCHING_LIMIT * flop_normal.switching:
        report.failures.append(f"held flops still switch {flop_held.switching * 1e3:.3f} mW "
                               f"of {flop_normal.switching * 1e3:.3f} mW")

    # Write the class table
    report.add(f"Workload power at TT of {name}", "")
    report.add(f"Sign-off folder: {run}", f"Clock period: {figures['period_ns'] * 1e3:.0f} ps", "")
    report.add("Power by cell class (mW)", "")
    rows = []
    for key, label in CLASSES:
        sums = classes.get(key, Sums())
        if key == "flop_data":
            sums.count = classes["flop_clock"].count
        if key == "sram_fixed":
            sums.count = srams
        rows.append([label, sums.count, milliwatts(sums.internal), milliwatts(sums.switching),
                     milliwatts(sums.leakage), milliwatts(sums.total), f"{sums.total * 1e3 / total_mw:.1%}"])
    overall = Sums()
    for sums in classes.values():
        overall.add(sums.internal, sums.switching, sums.leakage, count=0)
    rows.append(["Total", len(instances), milliwatts(overall.internal), milliwatts(overall.switching),
                 milliwatts(overall.leakage), milliwatts(overall.total), "100.0%"])
    report.add(*table(["class", "cells", "internal", "switching", "leakage", "total", "share"], rows), "")
    report.add(f"The fixed charge is {SRAM_FIXED_MW:.1f} mW for each of the {srams} SRAMs (Specification, Memories).",
               "Flop clock pins are the flops' internal power with every data, scan and output pin held "
               "at its workload level.",
               "The flops' leakage is counted with their data.", "")

    report.add("Names of the cells outside the units", "")
    rows = []
    for kind, label in CLASSES:
        for pattern, count in sorted(flat_patterns.get(kind, {}).items(), key=lambda item: -item[1]):
            rows.append([label, pattern, count])
    report.add(*table(["class", "name", "cells"], rows, ["<", "<", ">"]), "")

    report.add("Standard-cell leakage by threshold", "")
    leakage_sum = sum(sums.leakage for sums in thresholds.values())
    rows = []
    for suffix, label in THRESHOLDS:
        sums = thresholds.get(suffix, Sums())
        share = sums.leakage / leakage_sum if leakage_sum else 0.0
        rows.append([label, sums.count, milliwatts(sums.leakage), f"{share:.1%}"])
    rows.append(["Total", sum(sums.count for sums in thresholds.values()), milliwatts(leakage_sum), "100.0%"])
    report.add(*table(["threshold", "cells", "leakage", "share"], rows), "")
    report.add("Fill and tap cells are left out of the counts.", "")

    # Write the unit table
    report.add("Power by unit (mW)", "")
    rows = []
    unit_totals = []
    for unit, sums in units.items():
        columns = [sum(sums[key].total for key in keys if key in sums) for _, keys in UNIT_COLUMNS]
        cells_in_unit = sum(value.count for key, value in sums.items() if key not in ("physical",))
        unit_totals.append((sum(columns), unit, cells_in_unit, columns))
    for total, unit, count, columns in sorted(unit_totals, reverse=True):
        rows.append([unit, count] + [milliwatts(value) for value in columns] + [milliwatts(total)])
    report.add(*table(["unit", "cells"] + [label for label, _ in UNIT_COLUMNS] + ["total"], rows), "")
    report.add("SRAM includes the fixed charge, and logic includes the repair and port buffers. "
               "Cells without a unit prefix are counted under top.", "")

    # Group the flops by register
    groups = defaultdict(lambda: {"flops": [], "power": 0.0, "clock": 0.0, "toggles": 0.0, "sources": set()})
    for flop in clock_pins:
        group = groups[register_group(flop)]
        group["flops"].append(flop)
        group["power"] += normal_by_name[flop][6]
        group["clock"] += held[flop][3] + held[flop][4]
        group["toggles"] += toggles[flop]
        group["sources"].add(flop_source[flop])

    def group_row(name, group):
        kinds = {kind for kind, _ in group["sources"]}
        if kinds == {"gate"}:
            gated = "gated"
        elif kinds == {"port"}:
            gated = "no"
        else:
            gated = "partly"
        return [name, len(group["flops"]), milliwatts(group["power"]), milliwatts(group["clock"]),
                f"{group['toggles'] / len(group['flops']):.4f}", gated]

    headers = ["register", "flops", "power", "clock pins", "Q toggles", "gated"]
    ordered = sorted(groups.items(), key=lambda item: -item[1]["power"])
    report.add(f"Largest {LARGEST_GROUPS} register groups by flop power (mW, Q toggles per cycle)", "")
    report.add(*table(headers, [group_row(name, group) for name, group in ordered[:LARGEST_GROUPS]]), "")

    ungated = [(name, group) for name, group in groups.items()
               if all(kind == "port" for kind, _ in group["sources"])]
    ungated.sort(key=lambda item: (item[1]["toggles"] / len(item[1]["flops"]), -item[1]["power"]))
    gated_flops = sum(1 for source in flop_source.values() if source[0] == "gate")
    report.add(f"Clock-gate candidates: the {CANDIDATES} ungated register groups with the lowest Q toggle rate", "")
    report.add(*table(headers, [group_row(name, group) for name, group in ungated[:CANDIDATES]]), "")
    ungated_power = sum(group["power"] for _, group in ungated)
    report.add(f"{gated_flops} of {len(clock_pins)} flops are clocked through a clock gate. "
               f"The {len(ungated)} ungated groups draw {ungated_power * 1e3:.3f} mW.",
               "A group is a register, named without its bit and word indices, and its toggle rate is the mean over its flops.",
               "")

    # Check the total against sign-off
    deviation = (total_mw - signoff_mw) / signoff_mw
    report.add("Total", "")
    report.add(*table(["figure", "mW"], [
        ["Instances (power/instances.tsv)", f"{signoff_total * 1e3:.3f}"],
        [f"SRAM fixed charge ({srams} x {SRAM_FIXED_MW:.1f} mW)", f"{SRAM_FIXED_MW * srams:.3f}"],
        ["Total", f"{total_mw:.3f}"],
        ["Sum of the class table", f"{class_total_mw:.3f}"],
        ["Sign-off power_mw (report.json)", f"{signoff_mw:.3f}"],
        ["Recomputed instances", f"{normal_total * 1e3:.3f}"],
        ["Flops, workload", milliwatts(flop_normal.total)],
        ["Flops, data held", milliwatts(flop_held.total)],
    ]), "")
    report.add("Sign-off's own split (mW)", "")
    rows = []
    for key, label, parts in [
        ("macro_power_mw", "SRAMs with the fixed charge", ("sram", "sram_fixed")),
        ("sequential_power_mw", "flops", ("flop_clock", "flop_data")),
        ("clock_power_mw", "clock tree and clock gates", ("clock_tree", "clock_gate")),
        ("combinational_power_mw", "logic, repair, port and hold cells", ("logic", "repair", "port", "hold")),
        ("leakage_power_mw", "leakage of every cell", None),
    ]:
        if parts is None:
            ours = overall.leakage * 1e3
        else:
            ours = sum(classes[part].total for part in parts if part in classes) * 1e3
        theirs = figures.get(key)
        rows.append([key, label, f"{ours:.3f}", f"{theirs:.3f}" if isinstance(theirs, (int, float)) else "missing"])
    report.add(*table(["figure", "classes", "here", "sign-off"], rows, ["<", "<", ">", ">"]), "")
    report.add(f"Recomputation against sign-off's instances: {recompute_error:.3%} (limit {RECOMPUTE_TOLERANCE:.1%})")
    if abs(class_total_mw - total_mw) > 1e-6 * total_mw:
        report.failures.append(f"the classes add up to {class_total_mw:.3f} mW, not {total_mw:.3f} mW")
    verdict = "PASS"
    if abs(deviation) > SIGNOFF_TOLERANCE:
        verdict = "FAIL"
        report.failures.append(f"total {total_mw:.3f} mW against power_mw {signoff_mw:.3f} mW ({deviation:+.2%})")
    report.add(f"Total against sign-off: {total_mw:.3f} mW, power_mw {signoff_mw:.3f} mW, "
               f"{deviation:+.3%} (limit {SIGNOFF_TOLERANCE:.0%}), {verdict}")
    return report


if __name__ == "__main__":
    sys.exit(main())
