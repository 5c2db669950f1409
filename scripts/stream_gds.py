"""Stream a routed DEF to GDS, with the cells' own layouts as instances."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and the LEFs given here, since
    # the technology file names its LEFs relative to another folder
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")
    print(f"stream_gds: read {args.def_file}, {layout.cells()} cells")

    # Empty the abstract of every LEF macro, then fill it from the layouts
    macros = macro_names(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & macros:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
        print(f"stream_gds: merged {path}")

    # Drop the library cells that the design does not place
    for index in list(layout.top_cells()):
        if index.name != args.top:
            layout.prune_cell(index.cell_index(), -1)

    # Stop on any placed macro that is still empty, unless it is allowed to be
    empty = []
    for name in sorted(used & macros):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
                print(f"stream_gds: {name} has no layout and stays an empty cell")
            else:
                empty.append(name)
    if empty:
        sys.exit(f"stream_gds: no layout for {' '.join(empty)}")

    layout.write(args.out)
    print(f"stream_gds: wrote {args.out}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
