#!/usr/bin/env python3
"""Faulty copies of the test protocol for the scan test, and their verdicts."""

import argparse
import json
import os
import re
import sys

import scan_test

FAULTS = ("swap", "short", "inversion", "scan_en")
FAULT_CHAIN = "chain_0"


class FaultError(Exception):
    pass


def block_end(text, start):
    """Index just past the brace that closes the block opened at start."""
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("{*", index):
            index = text.index("*}", index) + 2
            continue
        if text[index] == '"':
            index = text.index('"', index + 1) + 1
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise FaultError("a block of the file is not closed")


def find_block(text, pattern):
    match = re.search(pattern, text)
    if not match:
        raise FaultError(f"the file has no block matching {pattern}")
    return match.start(), block_end(text, match.end() - 1)


def cells_text(cells, inversions):
    lines = ["ScanCells"]
    previous = 0
    for cell, inversion in zip(cells, inversions):
        lines.append(("! " if inversion != previous else "") + f'"{cell}"')
        previous = inversion
    return "\n            ".join(lines) + "\n            ;"


def replace_cells(text, chain, cells, inversions, length=None):
    start, end = find_block(text, rf'ScanChain\s+"{chain["name"]}"\s*\{{')
    block = text[start:end]
    cells_match = re.search(r"ScanCells\b[^;]*;", block)
    if not cells_match:
        raise FaultError(f"chain {chain['name']} has no ScanCells statement")
    block = block[:cells_match.start()] + cells_text(cells, inversions) + block[cells_match.end():]
    if length is not None:
        block, count = re.subn(r"ScanLength\s+\d+\s*;", f"ScanLength {length};", block)
        if count != 1:
            raise FaultError(f"chain {chain['name']} has no single ScanLength")
    return text[:start] + block + text[end:]


def write_faults(stil, out, capture):
    with open(stil) as handle:
        text = handle.read()
    protocol = scan_test.Protocol(text)
    chains = {chain["name"]: chain for chain in protocol.chains}
    if FAULT_CHAIN not in chains:
        raise FaultError(f"the file has no {FAULT_CHAIN}")
    chain = chains[FAULT_CHAIN]
    number = int(chain["ScanIn"][8:-1])
    bits = scan_test.code_bits(max(c["ScanLength"] for c in protocol.chains))
    middle = chain["ScanLength"] // 2
    faults = {}

    # Two cells of equal bit in the first load, swapped
    first = middle
    second = next(position for position in range(first + 1, chain["ScanLength"])
                  if scan_test.load_bit(number, position, 0, bits) == scan_test.load_bit(number, first, 0, bits))
    differs = next(load for load in range(bits + 1)
                   if scan_test.load_bit(number, first, load, bits) != scan_test.load_bit(number, second, load, bits))
    cells = list(chain["cells"])
    cells[first], cells[second] = cells[second], cells[first]
    faults["swap"] = (replace_cells(text, chain, cells, chain["inversions"]),
                      {"first": [["unload", 0], ["load", differs]], "chain": FAULT_CHAIN,
                       "cells": [chain["cells"][first], chain["cells"][second]]})

    # One cell dropped, each other cell keeping its inversion
    cells = chain["cells"][:middle] + chain["cells"][middle + 1:]
    inversions = chain["inversions"][:middle] + chain["inversions"][middle + 1:]
    faults["short"] = (replace_cells(text, chain, cells, inversions, chain["ScanLength"] - 1),
                       {"first": [["load", 0]], "chain": FAULT_CHAIN, "dropped": chain["cells"][middle]})

    # Every cell's inversion flipped, each chain's end-to-end inversion kept
    flipped = text
    for each in protocol.chains:
        flipped = replace_cells(flipped, each, each["cells"], [1 - inversion for inversion in each["inversions"]])
    faults["inversion"] = (flipped, {"first": [["load", 0]], "every": sum(c["ScanLength"] for c in protocol.chains)})

    # scan_en left at 1 through the capture procedure
    procedures, _ = find_block(text, r"\bProcedures\s*\{")
    start, end = find_block(text[procedures:], rf'"{capture}"\s*\{{')
    start += procedures
    end += procedures
    block, count = re.subn(r"\bscan_en\s*=\s*0\s*;", "scan_en = 1;", text[start:end])
    if count == 0:
        raise FaultError(f"{capture} never sets scan_en to 0")
    faults["scan_en"] = (text[:start] + block + text[end:], {"first": [["capture", 0]]})

    for name, (faulty, expected) in faults.items():
        os.makedirs(os.path.join(out, name), exist_ok=True)
        with open(os.path.join(out, name, "hibiscus_prc.stil"), "w") as handle:
            handle.write(faulty)
        with open(os.path.join(out, name, "expected.json"), "w") as handle:
            json.dump(expected, handle)
        print(f"scan_test_faults: wrote {name}: {describe(name, expected)}")


def describe(name, expected):
    if name == "swap":
        return (f"{expected['cells'][0]} and {expected['cells'][1]} of {expected['chain']} swapped, "
                f"first differing in load {expected['first'][1][1]}")
    if name == "short":
        return f"{expected['dropped']} dropped from {expected['chain']}"
    if name == "inversion":
        return "every cell's inversion flipped, ScanInversion kept"
    return "scan_en at 1 in the capture procedure"


# Errors of the run by kind, in the order printed
ERROR = re.compile(r"scan_test: ERROR (load|capture|unload) of load (\d+)|scan_test: ERROR load (\d+):")


def first_error(log):
    for line in log.splitlines():
        match = ERROR.search(line)
        if match:
            if match.group(3) is not None:
                return "load", int(match.group(3)), line
            return match.group(1), int(match.group(2)), line
    return None, None, None


def judge(name, folder):
    with open(os.path.join(folder, "expected.json")) as handle:
        expected = json.load(handle)
    logs = {}
    for part in ("plan.log", "sim.log", "status"):
        path = os.path.join(folder, part)
        logs[part.split(".")[0]] = open(path).read() if os.path.exists(path) else ""
    if "scan_test: FAIL" not in logs["sim"] or logs["status"].strip() in ("", "0"):
        return False, "the simulation did not run or did not fail"
    kind, load, line = first_error(logs["sim"])
    if [kind, load] not in expected["first"]:
        wanted = " or ".join(f"{each[0]} of load {each[1]}" for each in expected["first"])
        return False, f"first error is {kind} of load {load}, expected {wanted}: {line}"
    if name == "swap":
        if not any(f" {cell} " in line for cell in expected["cells"]) or expected["chain"] not in line:
            return False, f"the first error names neither swapped cell: {line}"
    elif name == "short":
        if f"scan flop {expected['dropped']} of the netlist is not in the file" not in logs["plan"] or \
                "1 scan flops of the netlist are not in the file" not in logs["sim"] or expected["chain"] not in line:
            return False, f"the dropped flop {expected['dropped']} is not reported"
    elif name == "inversion":
        every = expected["every"]
        if f"scan_test: load 0 of " not in logs["sim"] or f"{every} cells compared, {every} wrong" not in logs["sim"]:
            return False, f"not all {every} cells are wrong after the first load"
    elif "ERROR load" in logs["sim"]:
        return False, "a load failed, not only the capture"
    return True, line.replace("scan_test: ", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "judge"))
    parser.add_argument("--stil", help="test protocol to copy")
    parser.add_argument("--capture", default="capture_625")
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--out", required=True, help="folder of the faulty copies")
    args = parser.parse_args()

    try:
        if args.action == "write":
            write_faults(args.stil, args.out, args.capture)
            return 0
        passed, text = judge(args.fault, os.path.join(args.out, args.fault))
    except (OSError, ValueError, KeyError, FaultError, scan_test.ProtocolError) as error:
        print(f"scan_test_faults: FAIL, {error}")
        return 1
    if passed:
        print(f"scan_test_faults: {args.fault} fails as it must: {text}")
        return 0
    print(f"scan_test_faults: FAIL, {args.fault}: {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
