#!/usr/bin/env python3
"""Check the count nets of ECO 2 against the RTL function of the selected clip count."""

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

SAMPLES = 8192
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_functions(lib_dir):
    """Output functions of every LVT and SLVT cell at SS."""
    functions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_*VT_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        sys.exit(f"count_nets: FAIL, no cell functions in {lib_dir}")
    return functions


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path, functions):
    """Driver of every net, and each cell's master and pins."""
    drivers = {}
    cells = {}
    for match in CELL.finditer(Path(path).read_text()):
        master, name = match.group(1), unescape(match.group(2).strip())
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net.strip()) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        outputs = set(functions.get(master, {})) | ({"QN"} if master.startswith(("SDF", "DFF")) else set())
        for pin in outputs & set(pins):
            drivers[pins[pin]] = (name, pin)
    return drivers, cells


def read_count_nets(path):
    """count_low and count_bit0 of the Tcl file, as {lane: {bit: net}} and {lane: [net, net]}."""
    text = Path(path).read_text()
    tables = {}
    for table in ("count_low", "count_bit0"):
        match = re.search(r"set " + table + r" \{(.*?)\n\}", text, re.S)
        if not match:
            sys.exit(f"count_nets: FAIL, no {table} in {path}")
        tables[table] = {int(lane): body.split() for lane, body in re.findall(r"(\d+) \{([^}]*)\}", match.group(1))}
    low = {lane: {int(bit): net for bit, net in zip(words[::2], words[1::2])} for lane, words in tables["count_low"].items()}
    return low, tables["count_bit0"]


def simulate(lane, drivers, cells, functions, rng):
    """Values of the cone of multiply_over[lane], and the RTL's selected count and comparison."""
    top = f"u_stats.multiply_over[{lane}]$_DFF_P_"
    if top not in cells:
        sys.exit(f"count_nets: FAIL, no register {top}")
    registers = {}
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = rng.random(SAMPLES) < 0.5
            return values[net]
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith(("SDF", "DFF")):
            state = rng.random(SAMPLES) < 0.5
            registers[name.split("$")[0]] = state
            values[net] = ~state
            return values[net]
        function = functions[master][pin]
        inputs = {p: value(n) for p, n in pins.items() if p != pin and re.search(r"\b" + p + r"\b", function)}
        values[net] = eval(function.replace("!", "~").replace("*", "&").replace("+", "|"), {}, inputs)
        return values[net]

    sys.setrecursionlimit(100000)
    over_net = value(cells[top][1]["D"])

    def register(name):
        if name not in registers:
            registers[name] = rng.random(SAMPLES) < 0.5
        return registers[name]

    step = sum(register(f"u_stats.close_step[{i}]").astype(int) << i for i in range(4))
    bank = register("u_stats.close_bank").astype(int)
    beam = lane * 4 + ((step - 1) & 3)
    home = np.zeros(SAMPLES, int)
    for b in range(2):
        for bit in range(3):
            for j in range(8):
                home |= np.where((bank == b) & (beam == j), register(f"u_stats.g_bank[{b}].home[{3 * j + bit}]").astype(int) << bit, 0)
    count = [np.zeros(SAMPLES, bool) for _ in range(16)]
    budget = [np.zeros(SAMPLES, bool) for _ in range(16)]
    for b in range(2):
        for k in range(16):
            budget[k] |= (bank == b) & register(f"u_stats.g_bank[{b}].budget[{k}]")
            for feed in range(8):
                count[k] |= (bank == b) & (home == feed) & register(f"u_stats.g_bank[{b}].bank_clips[{feed}][{k}]")
    weight = [np.int64(1) << k for k in range(16)]
    over = sum(count[k] * weight[k] for k in range(16)) > sum(budget[k] * weight[k] for k in range(16))
    return value, over_net, over, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of release 1.4's routed layout")
    parser.add_argument("count_nets", help="eco/eco2/count_nets.tcl")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    drivers, cells = read_netlist(args.netlist, functions)
    low, bit0 = read_count_nets(args.count_nets)
    print(f"count_nets: {len(cells)} cells, {len(functions)} cell functions, {SAMPLES} random states")
    faults = 0
    for lane in (0, 1):
        rng = np.random.default_rng(lane + 1)
        value, over_net, over, count = simulate(lane, drivers, cells, functions, rng)
        if not np.array_equal(over_net, over):
            print(f"count_nets: FAIL, lane {lane}: multiply_over's D differs from the RTL's comparison, so the model is wrong")
            faults += 1
            continue
        print(f"count_nets: lane {lane}: multiply_over's D equals the RTL's comparison of the selected count with the budget")
        for bit in range(16):
            if bit == 0:
                nets = bit0.get(lane, [])
                if len(nets) != 2 or any(net not in drivers for net in nets):
                    print(f"count_nets: FAIL, lane {lane} bit 0: {nets} are not two driven nets")
                    faults += 1
                    continue
                ok = np.array_equal(value(nets[0]) | value(nets[1]), count[0])
                what = f"{nets[0]} | {nets[1]} is the bit"
            else:
                net = low.get(lane, {}).get(bit)
                if net is None or net not in drivers:
                    print(f"count_nets: FAIL, lane {lane} bit {bit}: {net} is no driven net")
                    faults += 1
                    continue
                ok = np.array_equal(value(net), ~count[bit])
                what = f"{net} is the inverted bit"
            print(f"count_nets: lane {lane} bit {bit}: {what}: {'yes' if ok else 'FAIL'}")
            faults += not ok
    if faults:
        print(f"count_nets: FAIL, {faults} count nets do not carry their bits")
        sys.exit(1)
    print("count_nets: PASS, every count net carries its bit of the selected clip count")


if __name__ == "__main__":
    main()
