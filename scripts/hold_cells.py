#!/usr/bin/env python3
# Hold cell count

import argparse
import collections
import re
import sys

KINDS = ("scan input", "flop D", "SRAM input", "other")


def fail(message):
    print(f"hold_cells: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Return the master of each component and the pins of each net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        text = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|NETS) \d+ ;", text)
            if match:
                section = match.group(1)
            continue
        if text == f"END {section}":
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        words = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", words)
            if not match:
                fail(f"unparsed component: {words[:80]}")
            masters[match.group(1).replace("\\", "")] = match.group(2)
        else:
            match = re.match(r"- (\S+)", words)
            if not match:
                fail(f"unparsed net: {words[:80]}")
            head = words.split("+", 1)[0]
            nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not masters or not nets:
        fail(f"no COMPONENTS or NETS section in {path}")
    return masters, nets


def kind_of(master, pin):
    if master.startswith("fake"):
        return "SRAM input"
    if master.startswith(("SDF", "DFF")):
        if pin == "SI":
            return "scan input"
        if pin == "D":
            return "flop D"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    hold = {name for name in masters if re.fullmatch(r"hold(dly)?\d+", name)}

    # Map each hold cell to the net that its output drives
    output_net = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in hold:
                (output_net if pin == "Y" else input_net)[inst] = net
    missing = sorted(hold - set(output_net) - set(input_net))
    if missing:
        fail(f"{len(missing)} hold cells on no net, first {missing[0]}")

    # Follow each chain from its first cell to the pins that it delays; every
    # pin on a net that a hold cell drives but its output is a load
    def sinks(net, chain):
        found = []
        for inst, pin in nets[net]:
            if inst in hold:
                if pin != "Y":
                    chain.add(inst)
                    found += sinks(output_net[inst], chain)
            elif inst != "PIN":
                found.append((inst, pin))
        return found

    driven = set(output_net.values())
    first_cells = [inst for inst in hold if input_net.get(inst) not in driven]
    cells_by_kind = collections.Counter()
    pins_by_kind = collections.defaultdict(set)
    counted = set()
    for first in sorted(first_cells):
        chain = {first}
        pins = sinks(output_net[first], chain)
        if not pins:
            fail(f"the chain from {first} delays no pin")
        kinds = collections.Counter(kind_of(masters[inst], pin) for inst, pin in pins)
        kind = kinds.most_common(1)[0][0]
        for inst, pin in pins:
            pins_by_kind[kind_of(masters[inst], pin)].add((inst, pin))
        cells_by_kind[kind] += len(chain)
        counted |= chain
    if counted != hold:
        fail(f"{len(hold - counted)} hold cells lie on no chain from a first cell")

    # Trace each other pin forward through up to four gates to the register
    # or SRAM pin behind it
    net_of_output = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y" and inst in masters:
                net_of_output[inst] = net

    def endpoint(inst):
        front = {inst}
        for _ in range(4):
            loads = [(load, pin) for cell in front if cell in net_of_output
                     for load, pin in nets[net_of_output[cell]] if load != cell and load in masters]
            kinds = {kind_of(masters[load], pin) for load, pin in loads}
            for kind in ("SRAM input", "flop D", "scan input"):
                if kind in kinds:
                    return kind
            front = {load for load, pin in loads}
        return "none"

    behind = collections.Counter(endpoint(inst) for inst, pin in pins_by_kind["other"])

    total_pins = sum(len(pins) for pins in pins_by_kind.values())
    print(f"hold_cells: {args.def_file}")
    print(f"hold_cells: {'kind':12s} {'cells':>6s} {'pins':>6s}")
    for kind in KINDS:
        print(f"hold_cells: {kind:12s} {cells_by_kind[kind]:6d} {len(pins_by_kind[kind]):6d}")
    print(f"hold_cells: {'total':12s} {len(hold):6d} {total_pins:6d}")
    print("hold_cells: other pins lie ahead of " + ", ".join(f"{kind} {count}" for kind, count in behind.most_common()))
    by_master = collections.Counter(masters[inst] for inst in hold)
    print("hold_cells: masters " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    if args.max is not None:
        if len(hold) > args.max:
            fail(f"{len(hold)} hold cells, over the goal of {args.max}")
        print(f"hold_cells: PASS, {len(hold)} hold cells, goal at most {args.max}")


if __name__ == "__main__":
    main()
