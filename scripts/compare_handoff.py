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


def pin_features(tree):
    """Map each pin to its values: attributes, and every table of every arc by its related pin and type."""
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
        values = {}
        for key, value in attributes.items():
            values[key] = value
        count = {}
        for arc in groups:
            if arc[0] != "timing":
                continue
            label = (arc[2].get("related_pin"), arc[2].get("timing_type"), arc[2].get("timing_sense"), arc[2].get("when"))
            count[label] = count.get(label, 0) + 1
            for table in arc[3]:
                values[(label, count[label], table[0], "index_1")] = numbers(table[2].get("index_1", []))
                values[(label, count[label], table[0], "index_2")] = numbers(table[2].get("index_2", []))
                values[(label, count[label], table[0], "values")] = numbers(table[2].get("values", []))
        features[args[0]] = values

    for group in cell[3]:
        visit(group)
    return features


def compare_liberty(old_dir, new_dir, corner):
    """Return the pins whose values differ, with the largest difference in ps (inf where a table changed shape)."""
    name = f"{TOP}_{corner}.lib"
    old = pin_features(liberty_tree(old_dir / name))
    new = pin_features(liberty_tree(new_dir / name))
    if set(old) != set(new):
        print(f"compare_handoff: {name}: pins differ: {sorted(set(old) ^ set(new))[:10]}")
        return None
    changed = {}
    for pin in old:
        for key in set(old[pin]) | set(new[pin]):
            before, after = old[pin].get(key), new[pin].get(key)
            if before == after:
                continue
            if isinstance(before, list) and isinstance(after, list) and len(before) == len(after) and key[-1] == "values":
                difference = max(abs(a - b) for a, b in zip(before, after))
            else:
                difference = float("inf")
            changed[pin] = max(changed.get(pin, 0.0), difference)
    block = changed.pop("(block)", None)
    if block is not None:
        print(f"compare_handoff: {name}: the block's own attributes differ (area and leakage of the added cells)")
    finite = [value for value in changed.values() if value != float("inf")]
    reshaped = len(changed) - len(finite)
    print(f"compare_handoff: {name}: {len(changed)} of {len(old) - 1} pins differ, by up to {max(finite, default=0.0):.2f} ps, "
          f"{reshaped} of them with a table of other indices")
    return changed


def spef_caps(path):
    """Map each net of a SPEF to its total capacitance."""
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()
                caps[names.get(net, net)] = cap
            elif line.startswith("*") and not caps:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not caps:
        print(f"compare_handoff: FAIL, no nets in {path}")
        sys.exit(1)
    return caps


def read_traces(path):
    if not path.exists():
        print(f"compare_handoff: FAIL, no path trace {path}")
        sys.exit(1)
    traces = {}
    for line in path.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        traces[words[0]] = set(words[1:])
    return traces


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off of two releases")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the lists of changed pins and their traces")
    parser.add_argument("--explain", nargs=2, type=Path, metavar=("OLD_SPEF", "NEW_SPEF"),
                        help="explain each changed pin by a net whose parasitics differ on its worst paths")
    args = parser.parse_args()

    print(f"compare_handoff: {args.old} against {args.new}")
    results = [
        same_file(args.old, args.new, f"{TOP}.lef", skip_header=True),
        same_file(args.old, args.new, f"{TOP}.pins.csv"),
    ]
    args.work.mkdir(parents=True, exist_ok=True)
    changed = {}
    for corner in CORNERS:
        pins = compare_liberty(args.old, args.new, corner)
        if pins is None:
            results.append(False)
            continue
        changed[corner] = pins
        (args.work / f"pins_{corner}.txt").write_text("".join(f"{pin}\n" for pin in sorted(pins)))

    if args.explain:
        old_caps = spef_caps(args.explain[0])
        new_caps = spef_caps(args.explain[1])
        touched = {net for net, cap in new_caps.items() if old_caps.get(net) != cap}
        print(f"compare_handoff: {len(touched)} nets have new parasitics, {len(set(new_caps) - set(old_caps))} of them new nets")
        for corner, pins in changed.items():
            old_traces = read_traces(args.work / f"trace_old_{corner}.txt")
            new_traces = read_traces(args.work / f"trace_new_{corner}.txt")
            unexplained = []
            for pin, difference in sorted(pins.items(), key=lambda item: -item[1]):
                nets = old_traces.get(pin, set()) | new_traces.get(pin, set())
                if not nets & touched:
                    unexplained.append(f"{pin} ({difference:.2f} ps)")
            if unexplained:
                print(f"compare_handoff: {corner}: {len(unexplained)} pins differ with no changed net on their worst paths: {', '.join(unexplained[:10])}")
                results.append(False)
            else:
                print(f"compare_handoff: {corner}: every pin that differs has a net with new parasitics on its worst paths")

    if not all(results):
        print("compare_handoff: FAIL")
        sys.exit(1)
    print("compare_handoff: PASS")


if __name__ == "__main__":
    main()
