#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import argparse
import re
import sys

LIMIT_PCT = 28.0
SKIPPED = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)", re.IGNORECASE)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    masters = {}
    count = None
    found = 0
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
            match = COMPONENT.match(line)
            if match:
                found += 1
                master = match.group(2)
                masters[master] = masters.get(master, 0) + 1
    if count is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if found != count:
        raise ValueError(f"{path} declares {count} components and lists {found}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--goal-share", type=float, help="release goal: largest SLVT share in percent")
    parser.add_argument("--goal-cells", type=int, help="release goal: most SLVT cells")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_vt: FAIL, {error}")
        return 1

    # Count the standard cells by threshold, leaving out fill, taps and decaps
    counts = {}
    skipped = 0
    for master, number in masters.items():
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not flavour:
            continue
        if SKIPPED.match(master):
            skipped += number
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + number
    total = sum(counts.values())
    print(f"check_vt: {args.def_file}: {total} standard cells, {skipped} fill, tap and decap cells left out")
    for flavour in sorted(counts):
        print(f"check_vt: {flavour:4s} {counts[flavour]:7d}  {100.0 * counts[flavour] / max(total, 1):5.1f}%")
    if total == 0:
        print("check_vt: FAIL, no standard cells")
        return 1

    slvt = counts.get("SL", 0)
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT share {share:.1f}% (limit {args.limit:.0f}%)")

    # Hold the release's own goals on the count and the share
    if args.goal_cells is not None or args.goal_share is not None:
        missed = (args.goal_cells is not None and slvt > args.goal_cells) or \
            (args.goal_share is not None and round(share, 1) > args.goal_share)
        print(f"check_vt: goal {'FAIL' if missed else 'PASS'}, {slvt} SLVT cells ({share:.1f}%), "
              f"goal at most {args.goal_cells} and {args.goal_share}%")
        if missed:
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
