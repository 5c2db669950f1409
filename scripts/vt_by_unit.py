#!/usr/bin/env python3
"""SLVT cells by unit in netlists and DEFs."""

import argparse
import re
import sys

SKIPPED = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)", re.IGNORECASE)
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*(\S+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(")

# Flat names that the layout stages give their own cells
FLAT_GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)")),
    ("port buffers", re.compile(r"^(input|output|scan_in_buffer|scan_out_buffer)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire|buffer|gate_clone|clone)")),
    ("spares", re.compile(r"^spare_")),
    ("copy drivers", re.compile(r"^copy_driver_")),
    ("top-level logic", re.compile(r"^_\d+_$")),
]


def unit_of(name):
    name = name.lstrip("\\").replace("\\", "")
    if "." in name:
        parts = name.split(".")
        if parts[0].startswith("g_") and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]
    for label, pattern in FLAT_GROUPS:
        if pattern.match(name):
            return label
    return "other"


def read_def(path):
    cells = []
    count = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                header = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    count = int(header.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = DEF_COMPONENT.match(line)
            if match:
                cells.append((match.group(1), match.group(2)))
    if count is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if len(cells) != count:
        raise ValueError(f"{path} declares {count} components and lists {len(cells)}")
    return cells


def read_verilog(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            match = VERILOG_CELL.match(line)
            if match:
                cells.append((match.group(2), match.group(1)))
    if not cells:
        raise ValueError(f"no standard cells found in {path}")
    return cells


def count(cells):
    table = {}
    for name, master in cells:
        flavour = FLAVOUR.search(master)
        if not flavour or SKIPPED.match(master):
            continue
        row = table.setdefault(unit_of(name), [0, 0])
        row[0] += 1
        if flavour.group(1) == "SL":
            row[1] += 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="LABEL=FILE, a DEF or a Verilog netlist")
    parser.add_argument("--tsv", help="write the table here as well")
    args = parser.parse_args()

    # Count every layout by unit
    columns = []
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            print(f"vt_by_unit: FAIL, {item} is not LABEL=FILE")
            return 1
        try:
            cells = read_verilog(path) if path.endswith(".v") else read_def(path)
        except (OSError, ValueError) as error:
            print(f"vt_by_unit: FAIL, {error}")
            return 1
        table = count(cells)
        total = sum(row[0] for row in table.values())
        slvt = sum(row[1] for row in table.values())
        print(f"vt_by_unit: {label}: {path}: {total} standard cells, {slvt} SLVT ({100.0 * slvt / total:.1f}%)")
        columns.append((label, table))

    # Print cells, SLVT cells and share by unit, largest SLVT count first
    units = sorted({unit for _, table in columns for unit in table},
                   key=lambda unit: -max(table.get(unit, [0, 0])[1] for _, table in columns))
    header = ["unit"] + [f"{label} {field}" for label, _ in columns for field in ("cells", "SLVT", "%")]
    rows = []
    for unit in units + ["total"]:
        row = [unit]
        for _, table in columns:
            if unit == "total":
                cells = sum(value[0] for value in table.values())
                slvt = sum(value[1] for value in table.values())
            else:
                cells, slvt = table.get(unit, [0, 0])
            share = f"{100.0 * slvt / cells:.1f}" if cells else "-"
            row += [str(cells), str(slvt), share]
        rows.append(row)
    widths = [max(len(line[i]) for line in [header] + rows) for i in range(len(header))]
    for line in [header] + rows:
        print("  ".join(text.ljust(widths[0]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(line)))
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for line in [header] + rows:
                handle.write("\t".join(line) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
