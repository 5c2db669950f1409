#!/usr/bin/env python3
# Placement digest

import argparse
import hashlib
import re
import sys

TITLE = "Placement digest, written by scripts/placement_digest.py (SHA-256 of sorted component lines: name master status x y orient)"

# Kinds in the order of their rules. A component takes the first kind whose
# rule it meets, so a spare flop counts as a spare and not as a register.
KINDS = ("spare", "fill", "tap", "sram", "register", "clock", "hold", "logic")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fake"):
        return "sram"
    if master.startswith(("SDF", "DFF")):
        return "register"
    if name.startswith(("clkbuf", "clkload")):
        return "clock"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold"
    return "logic"


class DigestError(Exception):
    pass


def say(message):
    print(f"placement_digest: {message}", flush=True)


def normalise(words):
    """Turn one component statement into "name master status x y orient"."""
    if len(words) < 3 or words[0] != "-":
        raise DigestError(f"unparsed component: {' '.join(words[:8])}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words):
            continue
        status = words[index + 1]
        if status == "UNPLACED":
            found = (status, "-", "-", "-")
        elif status in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" \
                    or not all(re.fullmatch(r"-?\d+", value) for value in point[1:3]):
                raise DigestError(f"unparsed placement of {name}: {' '.join(words[index:index + 7])}")
            found = (status, point[1], point[2], point[4])
        else:
            continue
        if place is not None:
            raise DigestError(f"component {name} has two placements")
        place = found
    if place is None:
        place = ("UNPLACED", "-", "-", "-")
    return name, master, " ".join((name, master) + place)


def read_def(path):
    """Return the design name and the normalised lines by kind."""
    design = None
    declared = None
    closed = False
    lines = {kind: [] for kind in KINDS}
    names = set()
    words = []
    try:
        handle = open(path)
    except OSError as error:
        raise DigestError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
                if match:
                    design = match.group(1)
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.split() == ["END", "COMPONENTS"]:
                closed = True
                break
            for word in line.split():
                if word != ";":
                    words.append(word)
                    continue
                name, master, text = normalise(words)
                if name in names:
                    raise DigestError(f"component {name} appears twice")
                names.add(name)
                lines[kind_of(name, master)].append(text)
                words = []
    if design is None:
        raise DigestError(f"no DESIGN line in {path}")
    if declared is None:
        raise DigestError(f"no COMPONENTS section in {path}")
    if not closed:
        raise DigestError(f"COMPONENTS section of {path} has no END COMPONENTS")
    if words:
        raise DigestError(f"unterminated component at the end of the section: {' '.join(words[:8])}")
    if len(names) != declared:
        raise DigestError(f"COMPONENTS declares {declared} components, the section holds {len(names)}")
    return design, lines


def hash_lines(lines):
    return hashlib.sha256("".join(line + "\n" for line in sorted(lines)).encode()).hexdigest()


def make_digest(design, lines):
    every = [line for kind in KINDS for line in lines[kind]]
    rows = {"all": (len(every), hash_lines(every))}
    for kind in KINDS:
        rows[kind] = (len(lines[kind]), hash_lines(lines[kind]))
    return design, rows


def write_digest(path, digest):
    design, rows = digest
    with open(path, "w") as out:
        out.write(TITLE + "\n")
        out.write(f"design {design}\n")
        for kind, (count, value) in rows.items():
            out.write(f"{kind} {count} {value}\n")


def read_digest(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise DigestError(f"can't read digest {path}: {error}")
    keys = ("all",) + KINDS
    if len(text) != 2 + len(keys) or text[0] != TITLE:
        raise DigestError(f"{path} is not a placement digest (title or line count)")
    match = re.fullmatch(r"design (\S+)", text[1])
    if not match:
        raise DigestError(f"{path} line 2 names no design: {text[1]}")
    design = match.group(1)
    rows = {}
    for number, (key, line) in enumerate(zip(keys, text[2:]), start=3):
        match = re.fullmatch(rf"{key} (\d+) ([0-9a-f]{{64}})", line)
        if not match:
            raise DigestError(f"{path} line {number} is not the {key} row: {line}")
        rows[key] = (int(match.group(1)), match.group(2))
    if sum(rows[kind][0] for kind in KINDS) != rows["all"][0]:
        raise DigestError(f"{path}: the kinds' counts do not add up to the all row")
    return design, rows


def compare(digest, reference, reference_path):
    design, rows = digest
    reference_design, reference_rows = reference
    differences = 0
    if design != reference_design:
        say(f"DIFF design: {reference_design} in the digest, {design} in the DEF")
        differences += 1
    for key, (count, value) in rows.items():
        reference_count, reference_value = reference_rows[key]
        if count == reference_count and value == reference_value:
            continue
        differences += 1
        parts = []
        if count != reference_count:
            parts.append(f"count {reference_count} -> {count}")
        if value != reference_value:
            parts.append(f"hash {reference_value[:16]} -> {value[:16]}")
        say(f"DIFF {key}: {', '.join(parts)}")
    if differences:
        say(f"FAIL, {differences} of {1 + len(rows)} entries differ from {reference_path}")
        return 1
    say(f"PASS, the placement matches {reference_path} ({rows['all'][0]} components, {len(rows)} hashes)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", help="digest file to write")
    parser.add_argument("--check", metavar="DIGEST", help="committed digest to compare with")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("give --out, --check or both")

    try:
        # Read the reference first, so that a broken one fails before the long read
        reference = read_digest(args.check) if args.check else None

        say(f"reading {args.def_file}")
        design, lines = read_def(args.def_file)
        digest = make_digest(design, lines)
        say(f"design {design}")
        for kind in ("all",) + KINDS:
            count, value = digest[1][kind]
            say(f"{kind:<9} {count:>7}  {value[:16]}")

        if args.out:
            write_digest(args.out, digest)
            say(f"wrote {args.out}")
    except DigestError as error:
        say(f"ERROR, {error}")
        return 2

    if reference is None:
        return 0
    say(f"comparing with {args.check}")
    return compare(digest, reference, args.check)


if __name__ == "__main__":
    sys.exit(main())
