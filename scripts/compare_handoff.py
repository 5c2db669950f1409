#!/usr/bin/env python3
# Hand-off of two releases compared

import argparse
import difflib
import re
import sys
from pathlib import Path

TOP = "hibiscus_prc"
CORNERS = ("ss", "tt", "ff")


def read_text(path):
    if not path.exists():
        print(f"compare_handoff: FAIL, {path} is missing")
        sys.exit(1)
    return path.read_text().splitlines()


def same_file(old_dir, new_dir, name, skip_header=False):
    old = read_text(old_dir / name)
    new = read_text(new_dir / name)
    if skip_header:
        old, new = old[1:], new[1:]
    diff = list(difflib.unified_diff(old, new, f"{old_dir.name}/{name}", f"{new_dir.name}/{name}", lineterm=""))
    if diff:
        print(f"compare_handoff: {name} differs in {sum(1 for line in diff if line[:1] in '+-') - 2} lines:")
        for line in diff[:20]:
            print(f"    {line}")
        return False
    print(f"compare_handoff: {name} is equal ({len(new)} lines)")
    return True


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tree(path):
    """Parse a Liberty file into nested groups of (name, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", "", "\n".join(read_text(path)), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(name, args):
        nonlocal position
        attributes, groups = {}, []
        position += 1
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    groups.append(group(key, values))
                else:
                    attributes[key] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {key}")
        position += 1
        return (name, args, attributes, groups)

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path}: no library group")
    position = 1
    args = arguments()
    return group("library", args)


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [float(x) for value in values for x in value.replace(",", " ").split()]


def units(tree, path):
    attributes = tree[2]
    time = attributes.get("time_unit")
    load = attributes.get("capacitive_load_unit")
    if time != "1ps" or load != ["1", "fF"]:
        raise ValueError(f"{path}: units {time} and {load}, expected 1ps and 1 fF")


def templates(tree):
    found = {}
    for name, args, attributes, _ in tree[3]:
        if name == "lu_table_template":
            found[args[0]] = (numbers(attributes.get("index_1", [])), numbers(attributes.get("index_2", [])),
                              (attributes.get("variable_1"), attributes.get("variable_2")))
    return found


def table(group, known, path):
    """Return a table's indices and its values as rows."""
    _, args, attributes, _ = group
    if args and args[0] not in known and args[0] != "scalar":
        raise ValueError(f"{path}: table template {args[0]} is not defined")
    index_1, index_2, variables = known.get(args[0], ([], [], (None, None))) if args else ([], [], (None, None))
    index_1 = numbers(attributes["index_1"]) if "index_1" in attributes else index_1
    index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else index_2
    rows = [numbers(row) for row in attributes.get("values", [])]
    width = max(len(index_2), 1) if index_1 else 1
    if index_2 and any(len(row) != len(index_2) for row in rows) or not index_2 and len(rows) == 1 and len(rows[0]) != max(len(index_1), 1):
        raise ValueError(f"{path}: table {group[0]} does not match its indices ({len(index_1)} by {width})")
    if not index_2 and index_1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    return index_1, index_2, rows, variables


def pin_features(tree, path):
    """Map each pin to its attributes and to every table of every arc, by related pin and arc type."""
    known = templates(tree)
    cell = next(g for g in tree[3] if g[0] == "cell")
    features = {"(block)": {key: value for key, value in cell[2].items()}}

    def visit(group):
        name, args, attributes, groups = group
        if name == "bus":
            for inner in groups:
                visit(inner)
            return
        if name != "pin":
            return
        values = dict(attributes)
        count = {}
        for arc in groups:
            if arc[0] != "timing":
                continue
            label = (arc[2].get("related_pin"), arc[2].get("timing_type"), arc[2].get("timing_sense"), arc[2].get("when"))
            count[label] = count.get(label, 0) + 1
            for inner in arc[3]:
                values[(label, count[label], inner[0])] = table(inner, known, path)
        features[args[0]] = values

    for group in cell[3]:
        visit(group)
    return features


def interpolate(points, values, x):
    """Interpolate linearly along one index, extrapolating from the end segments as a timer does."""
    if len(points) == 1:
        return values[0]
    upper = next((i for i in range(1, len(points)) if points[i] >= x), len(points) - 1)
    lower = upper - 1
    share = (x - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(entry, x, y):
    index_1, index_2, rows, _ = entry
    if not index_1:
        return rows[0][0]
    column = [interpolate(index_2, row, y) if index_2 else row[0] for row in rows]
    return interpolate(index_1, column, x)


def at_point(entry, slew, load):
    """Value of a table at one input transition and one output load."""
    point = [load if variable and "capacitance" in variable else slew for variable in entry[3]]
    return lookup(entry, *point)


def table_difference(before, after):
    """Largest difference of two tables at the points of the first; the flag tells whether the indices differ."""
    if before[:2] == after[:2] and len(before[2]) == len(after[2]):
        return max(abs(a - b) for row_a, row_b in zip(before[2], after[2]) for a, b in zip(row_a, row_b)), False
    difference = 0.0
    for i, x in enumerate(before[0] or [0.0]):
        for j, y in enumerate(before[1] or [0.0]):
            difference = max(difference, abs(before[2][i][j] - lookup(after, x, y)))
    return difference, True


KIND = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition", "fall_transition": "transition",
        "rise_constraint": "constraint", "fall_constraint": "constraint"}
KINDS = ("delay", "transition", "setup", "hold", "other")
COLUMNS = KINDS + tuple(f"{kind}_at_point" for kind in KINDS)
CAPACITANCE = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range")


def compare_liberty(old_dir, new_dir, corner, slew, load):
    """List the pins whose timing differs, with the largest difference in ps, and the other attributes that differ."""
    name = f"{TOP}_{corner}.lib"
    trees = {}
    for side, folder in (("old", old_dir), ("new", new_dir)):
        trees[side] = liberty_tree(folder / name)
        units(trees[side], folder / name)
    old = pin_features(trees["old"], old_dir / name)
    new = pin_features(trees["new"], new_dir / name)
    if set(old) != set(new):
        print(f"compare_handoff: {name}: pins differ: {sorted(set(old) ^ set(new))[:10]}")
        return None

    timing, reindexed, capacitance, attributes, arcs = {}, set(), {}, {}, set()
    for pin in old:
        if pin == "(block)":
            continue
        for key in set(old[pin]) | set(new[pin]):
            before, after = old[pin].get(key), new[pin].get(key)
            if before == after:
                continue
            if before is None or after is None:
                arcs.add(pin)
            elif isinstance(key, tuple):
                difference, other = table_difference(before, after)
                change = at_point(after, slew, load) - at_point(before, slew, load)
                kinds = timing.setdefault(pin, {column: 0.0 for column in COLUMNS})
                kind = KIND.get(key[2], "other")
                if kind == "constraint":
                    kind = "hold" if (key[0][1] or "").startswith(("hold", "removal")) else "setup"
                kinds[kind] = max(kinds[kind], difference)
                if abs(change) > abs(kinds[kind + "_at_point"]):
                    kinds[kind + "_at_point"] = change
                if other:
                    reindexed.add(pin)
            elif key in CAPACITANCE:
                difference = max(abs(a - b) for a, b in zip(numbers(before), numbers(after)))
                capacitance[pin] = max(capacitance.get(pin, 0.0), difference)
            else:
                attributes.setdefault(key, set()).add(pin)

    pins = len(old) - 1
    largest = {kind: max((kinds[kind] for kinds in timing.values()), default=0.0) for kind in KINDS}
    print(f"compare_handoff: {name}: {len(timing)} of {pins} pins differ in timing at the old view's table points, "
          f"{len(reindexed)} of them with tables of other indices")
    print(f"compare_handoff: {name}: largest differences: delay {largest['delay']:.2f} ps, transition {largest['transition']:.2f} ps, "
          f"setup {largest['setup']:.2f} ps, hold {largest['hold']:.2f} ps, other tables {largest['other']:.2f}")
    for kind in ("delay", "transition", "setup", "hold"):
        changes = [kinds[kind + "_at_point"] for kinds in timing.values()]
        print(f"compare_handoff: {name}: {kind} at {slew:g} ps and {load:g} fF changes by {min(changes, default=0.0):+.2f} to "
              f"{max(changes, default=0.0):+.2f} ps")
    print(f"compare_handoff: {name}: {len(capacitance)} of {pins} pins differ in capacitance, by up to {max(capacitance.values(), default=0.0):.3f} fF")
    for key, names in sorted(attributes.items()):
        print(f"compare_handoff: {name}: {key} differs on {len(names)} pins")
    if arcs:
        print(f"compare_handoff: {name}: {len(arcs)} pins have an arc or attribute in one view only: {sorted(arcs)[:10]}")
    for key in sorted(set(old["(block)"]) | set(new["(block)"])):
        if old["(block)"].get(key) != new["(block)"].get(key):
            print(f"compare_handoff: {name}: the block's {key} is {old['(block)'].get(key)} in the old view and {new['(block)'].get(key)} in the new")
    return timing


GDS_DATED = {0x0102, 0x0502}


def gds_records(path):
    """Records of a GDS file, with the dates of the library and of each cell blanked."""
    data = path.read_bytes()
    records, position, dated = [], 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        record = data[position:position + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        records.append(record)
        position += length
        if kind == 0x0400:
            break
    return records, dated


def equal_content(old_path, new_path):
    """Compare two files of a kind, leaving out the writer's line of a LEF, the date of a SPEF and the dates of a GDS."""
    if old_path.suffix == ".lef":
        return same_file(old_path.parent, new_path.parent, old_path.name, skip_header=True)
    if old_path.suffix == ".spef":
        old = [line for line in read_text(old_path) if not line.startswith("*DATE")]
        new = [line for line in read_text(new_path) if not line.startswith("*DATE")]
        equal = old == new
        detail = f"{len(new)} lines, its *DATE line left out"
    elif old_path.suffix == ".gds":
        (old, _), (new, dated) = gds_records(old_path), gds_records(new_path)
        equal = old == new
        detail = f"{len(new)} records, the dates of {dated} library and cell headers left out"
    else:
        equal = old_path.read_bytes() == new_path.read_bytes()
        detail = f"{new_path.stat().st_size} bytes"
    print(f"compare_handoff: {new_path.name} {'is equal' if equal else 'differs'} ({detail})")
    return equal


def equal_folders(old_dir, new_dir, new_files):
    """Every file of both folders equal, but the named new ones."""
    old_names = {path.name for path in old_dir.iterdir() if path.is_file()}
    new_names = {path.name for path in new_dir.iterdir() if path.is_file()}
    results = []
    for name in sorted(new_names - old_names):
        if name in new_files:
            print(f"compare_handoff: {name} is new in {new_dir.name}, as expected")
        else:
            print(f"compare_handoff: {name} is in {new_dir.name} only")
            results.append(False)
    for name in sorted(old_names - new_names):
        print(f"compare_handoff: {name} is in {old_dir.name} only")
        results.append(False)
    for name in sorted(old_names & new_names):
        if name in new_files:
            print(f"compare_handoff: {name} is not compared")
        else:
            results.append(equal_content(old_dir / name, new_dir / name))
    for name in new_files:
        if name not in new_names:
            print(f"compare_handoff: {name} is missing from {new_dir.name}")
            results.append(False)
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off of two releases")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the lists of changed pins")
    parser.add_argument("--at", nargs=2, type=float, default=(20.0, 10.0), metavar=("SLEW_PS", "LOAD_FF"),
                        help="input transition and output load at which the change of each table is given")
    parser.add_argument("--equal", action="store_true", help="require every file to be equal")
    parser.add_argument("--except", dest="new_files", nargs="*", default=[], metavar="NAME",
                        help="files that the new hand-off adds or changes, left out of --equal")
    args = parser.parse_args()

    print(f"compare_handoff: {args.old} against {args.new}")
    if args.equal:
        try:
            results = equal_folders(args.old, args.new, args.new_files)
        except ValueError as error:
            print(f"compare_handoff: FAIL, {error}")
            sys.exit(1)
        if not results or not all(results):
            print("compare_handoff: FAIL")
            sys.exit(1)
        print(f"compare_handoff: PASS, every file but {' and '.join(args.new_files)} is equal")
        return
    results = [
        same_file(args.old, args.new, f"{TOP}.lef", skip_header=True),
        same_file(args.old, args.new, f"{TOP}.pins.csv"),
    ]
    args.work.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        pins = compare_liberty(args.old, args.new, corner, *args.at)
        if pins is None:
            results.append(False)
            continue
        (args.work / f"pins_{corner}.txt").write_text(
            "pin " + " ".join(COLUMNS) + "\n" + "".join(f"{pin} " + " ".join(f"{pins[pin][column]:.2f}" for column in COLUMNS) + "\n" for pin in sorted(pins)))

    if not all(results):
        print("compare_handoff: FAIL")
        sys.exit(1)
    print("compare_handoff: PASS")


if __name__ == "__main__":
    main()
