#!/usr/bin/env python3
"""STIL test protocol of the routed netlist."""

import argparse
import hashlib
import os
import re
import sys
import time

TOP = "hibiscus_prc"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"^\d+'")
FLOP = re.compile(r"^SDFH")
SHIFT_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CONTROL_INPUTS = ("clk", "rst_n", "scan_en")
SHIFT_PERIOD_PS = 10000
GRADE_PERIODS_PS = (625, 680)


class Fail(Exception):
    pass


def log(message):
    print(f"write_stil: {message}", flush=True)


def read_lef(paths):
    """Signal pin directions by master and pin."""
    directions = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if direction is None:
                            raise Fail(f"{path}: pin {pin} of {macro} has no direction")
                        if use not in ("POWER", "GROUND"):
                            directions[macro][pin] = direction
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    if not directions:
        raise Fail(f"no macros in {' '.join(paths)}")
    return directions


def net_key(token):
    """Name of a net or instance, without escaping where Verilog allows it."""
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def shown(key):
    return key[1:] if key.startswith("\\") else key


class Netlist:
    def __init__(self):
        self.ports = []
        self.cells = {}
        self.drivers = {}


def read_netlist(path, directions):
    """Ports, cells and drivers of the top module of a flat netlist."""
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fail(f"{path}: ends inside module {TOP}")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Fail(f"{path}: '{expected}' expected before '{token}' (token {position})")
        return token

    def reference():
        """Net of a pin connection or assign, a constant, or None when open."""
        token = take()
        if token == ")":
            return None, token
        if CONSTANT.match(token):
            return token, take()
        if not (SIMPLE_NAME.match(token) or token.startswith("\\")):
            raise Fail(f"{path}: connection '{token}' (token {position}) is no single net")
        key = net_key(token)
        following = take()
        if following == "[":
            bit = take()
            take("]")
            if not bit.isdigit():
                raise Fail(f"{path}: bit select '{bit}' of {shown(key)} is no number")
            key = f"{key}[{bit}]"
            following = take()
        return key, following

    def drive(net, driver):
        netlist.drivers.setdefault(net, []).append(driver)

    # Module header
    take("module")
    name = take()
    if name != TOP:
        raise Fail(f"{path}: first module is {name}, not {TOP}")
    take("(")
    order = []
    while True:
        token = take()
        if token == ")":
            break
        if token != ",":
            order.append(net_key(token))
    take(";")

    # Declarations, assigns and cells
    widths = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            kind = token
            token = take()
            if token == "wire":
                token = take()
            bits = [None]
            if token == "[":
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = list(range(min(high, low), max(high, low) + 1))
                token = take()
            names = []
            while token != ";":
                if token != ",":
                    names.append(net_key(token))
                token = take()
            if kind == "wire":
                continue
            for name in names:
                if name not in order:
                    raise Fail(f"{path}: {kind} {shown(name)} is not in the port list of {TOP}")
                if kind == "inout":
                    raise Fail(f"{path}: inout port {shown(name)} is not supported")
                widths[name] = (kind, bits)
            continue
        if token == "assign":
            target, following = reference()
            if following != "=" or target is None or CONSTANT.match(target):
                raise Fail(f"{path}: assign to {target} is not a single net")
            source, following = reference()
            if following != ";" or source is None:
                raise Fail(f"{path}: assign of {target} is not a single net or constant")
            drive(target, ("assign", source, None))
            continue
        if token in ("module", "always", "initial", "reg", "parameter", "localparam", "generate", "function", "task"):
            raise Fail(f"{path}: '{token}' in {TOP} is not supported in a flat netlist")
        master = token
        instance = net_key(take())
        take("(")
        if instance in netlist.cells:
            raise Fail(f"{path}: instance {shown(instance)} is declared twice")
        if master not in directions:
            raise Fail(f"{path}: master {master} of {shown(instance)} is in no LEF")
        pins = {}
        token = take()
        while token != ")":
            if token != ".":
                raise Fail(f"{path}: {shown(instance)} connects by position, not by pin name")
            pin = take()
            take("(")

            # Split a bus pin's concatenation into its bits, the first element on the highest
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                nets = []
                while True:
                    net, following = reference()
                    nets.append(net)
                    if following == "}":
                        break
                    if following != ",":
                        raise Fail(f"{path}: bus pin {pin} of {shown(instance)} is not a list of single nets")
                take(")")
                bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            else:
                net, closing = reference()
                if closing != ")":
                    raise Fail(f"{path}: pin {pin} of {shown(instance)} is not on a single net")
                bits = [(pin, net)]
            for name, net in bits:
                direction = directions[master].get(name)
                if direction is None:
                    raise Fail(f"{path}: {master} has no signal pin {name} ({shown(instance)})")
                pins[name] = net
                if net is not None and direction in ("OUTPUT", "INOUT"):
                    if CONSTANT.match(net):
                        raise Fail(f"{path}: output {name} of {shown(instance)} is tied to {net}")
                    drive(net, ("cell", instance, name))
            token = take()
            if token == ",":
                token = take()
        take(";")
        netlist.cells[instance] = (master, pins)

    # Ports bit by bit, in the order of the port list
    for name in order:
        if name not in widths:
            raise Fail(f"{path}: port {shown(name)} has no direction")
        kind, bits = widths[name]
        for bit in bits:
            signal = shown(name) if bit is None else f"{shown(name)}[{bit}]"
            netlist.ports.append((signal, kind))
            if kind == "input":
                drive(name if bit is None else f"{name}[{bit}]", ("port", signal, None))
    return netlist


def kind_of(master):
    if master.startswith("CKINV"):
        return "CKINV"
    for kind in ("BUF", "HB", "INV"):
        if master.startswith(kind):
            return kind
    return None


def trace_chain(netlist, directions, chain, chain_of):
    """Flops of a chain from scan_in, with the shift cells before each and after the last."""
    scan_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    segments = []
    segment = []
    seen = set()
    while True:
        if net in seen:
            raise Fail(f"chain {chain}: loop at net {shown(net)}")
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            raise Fail(f"chain {chain}: net {shown(net)} is undriven")
        if len(drivers) > 1:
            raise Fail(f"chain {chain}: net {shown(net)} has {len(drivers)} drivers")
        kind, source, pin = drivers[0]
        if kind == "port":
            if source != scan_in:
                raise Fail(f"chain {chain}: net {shown(net)} comes from port {source}, not {scan_in}")
            segments.append(segment)
            break
        if kind == "assign":
            if CONSTANT.match(source):
                raise Fail(f"chain {chain}: net {shown(net)} is tied to {source}")
            net = source
            continue
        master, pins = netlist.cells[source]
        if FLOP.match(master) and pin == "QN":
            if source in chain_of:
                raise Fail(f"chain {chain}: flop {shown(source)} is on chain {chain_of[source]} too")
            chain_of[source] = chain
            flops.append(source)
            segments.append(segment)
            segment = []
            net = pins.get("SI")
            if net is None:
                raise Fail(f"chain {chain}: SI of {shown(source)} is open")
            if CONSTANT.match(net):
                raise Fail(f"chain {chain}: SI of {shown(source)} is tied to {net}")
            continue
        inputs = [name for name, direction in directions[master].items() if direction == "INPUT"]
        if not SHIFT_CELL.match(master) or len(inputs) != 1:
            raise Fail(f"chain {chain}: net {shown(net)} is driven by {shown(source)} ({master}), no shift path cell")
        segment.append(kind_of(master))
        net = pins.get(inputs[0])
        if net is None:
            raise Fail(f"chain {chain}: input {inputs[0]} of {shown(source)} is open")
        if CONSTANT.match(net):
            raise Fail(f"chain {chain}: input {inputs[0]} of {shown(source)} is tied to {net}")
    flops.reverse()
    segments.reverse()
    return [shown(flop) for flop in flops], segments


def inversions(segments):
    """Marks before each cell, and the chain's inversion from scan_in to scan_out."""
    marks = []
    for index, segment in enumerate(segments[:-1]):
        count = sum(kind in ("INV", "CKINV") for kind in segment) + (1 if index else 0)
        marks.append(count % 2)
    total = sum(marks) + (1 if marks else 0) + sum(kind in ("INV", "CKINV") for kind in segments[-1])
    return marks, total % 2


def read_list(path):
    """Instances of each chain in order, from 'chain position instance' lines."""
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Fail(f"{path}:{number}: not 'chain position instance': {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            if position in positions.setdefault(chain, {}):
                raise Fail(f"{path}:{number}: chain {chain} position {position} is listed twice")
            positions[chain][position] = fields[2].replace("\\", "")
    chains = {}
    for chain, cells in positions.items():
        if sorted(cells) != list(range(len(cells))):
            raise Fail(f"{path}: positions of chain {chain} are not 0 to {len(cells) - 1}")
        chains[chain] = [cells[position] for position in range(len(cells))]
    return chains


def expected_inversions(rule, lengths):
    if rule == "length":
        return [length % 2 for length in lengths]
    if rule == "length+1":
        return [(length + 1) % 2 for length in lengths]
    values = rule.split(",")
    if len(values) != len(lengths) or any(value not in ("0", "1") for value in values):
        raise Fail(f"inversion rule '{rule}' is not length, length+1 or {len(lengths)} values of 0 or 1")
    return [int(value) for value in values]


def time_text(picoseconds):
    if picoseconds % 1000 == 0:
        return f"'{picoseconds // 1000}ns'"
    return f"'{picoseconds:g}ps'"


def quoted(signal):
    return signal if SIMPLE_NAME.match(signal) else f'"{signal}"'


def stil_text(netlist, chains, digests):
    inputs = [signal for signal, kind in netlist.ports if kind == "input"]
    outputs = [signal for signal, kind in netlist.ports if kind == "output"]
    scan_inputs = [f"scan_in[{chain}]" for chain in range(len(chains))]
    scan_outputs = [f"scan_out[{chain}]" for chain in range(len(chains))]
    functional_inputs = [signal for signal in inputs if signal not in CONTROL_INPUTS and signal not in scan_inputs]
    functional_outputs = [signal for signal in outputs if signal not in scan_outputs]
    lines = []
    add = lines.append

    # Header
    add("STIL 1.0;")
    add("")
    add("Header {")
    add(f'    Title "{TOP} test protocol";')
    add(f'    Source "{TOP}.v";')
    notes = [
        f"Generated by scripts/write_stil.py from the routed netlist of {TOP} (sha256 {digests[0]}), "
        "each chain traced from its scan_out port back to its scan_in port. "
        f"The stitching list (sha256 {digests[1]}) gave only the chain lengths to compare with.",
        "A cell's state is the bit that the flop captured from SI (shift) or D (capture). "
        "It is the complement of the flop's QN output, because the kit's scan flop (SDFH) has QN only "
        "and its model stores the complement.",
        "Each cell's inversion is counted from scan_in to that cell, so the cell's state after a load "
        "equals the bit applied at scan_in XOR that inversion. ScanInversion is the inversion from scan_in to scan_out.",
        "Cell names are the netlist's instance names without Verilog escaping.",
        "scan_en is active high and selects shift when 1. rst_n is held at 1 (inactive) in every procedure and macro. "
        "Shift runs clk at 10 ns.",
        "No test patterns or fault coverage come with this file, because no ATPG ran. "
        "The pattern block only applies test_setup.",
        "exec_625 and exec_680 run the same burst for the two speed grades, "
        "whose at-speed capture procedures are capture_625 and capture_680.",
    ]
    for note in notes:
        add(f"    Ann {{* {note} *}}")
    add("}")
    add("")

    # Signals and groups
    add("Signals {")
    for signal, kind in netlist.ports:
        attribute = " { ScanIn; }" if signal in scan_inputs else " { ScanOut; }" if signal in scan_outputs else ";"
        add(f"    {quoted(signal)} {'In' if kind == 'input' else 'Out'}{attribute}")
    add("}")
    add("")
    add("SignalGroups {")
    for name, members in (("all_inputs", inputs), ("all_outputs", outputs), ("scan_inputs", scan_inputs),
                          ("scan_outputs", scan_outputs), ("functional_inputs", functional_inputs),
                          ("functional_outputs", functional_outputs)):
        add(f"    {name} = '{'+'.join(quoted(signal) for signal in members)}';")
    add("}")
    add("")

    # Chains
    add("ScanStructures {")
    for chain, (cells, marks, inversion) in enumerate(chains):
        add(f'    ScanChain "chain_{chain}" {{')
        add(f"        ScanLength {len(cells)};")
        add(f'        ScanIn "scan_in[{chain}]";')
        add(f'        ScanOut "scan_out[{chain}]";')
        add(f"        ScanInversion {inversion};")
        add('        ScanMasterClock "clk";')
        add("        ScanCells")
        for cell, mark in zip(cells, marks):
            add(f'            {"! " if mark else ""}"{cell}"')
        add("            ;")
        add("    }")
    add("}")
    add("")

    # Waveform tables
    add("Timing {")
    for table, period in [("shift", SHIFT_PERIOD_PS)] + [(f"capture_{grade}", grade) for grade in GRADE_PERIODS_PS]:
        rise = period / 2 if period % 2 else period // 2
        strobe = period * 2 // 5
        add(f'    WaveformTable "{table}" {{')
        add(f"        Period {time_text(period)};")
        add("        Waveforms {")
        add(f"            clk {{ 0 {{ '0ns' D; }} P {{ '0ns' D; {time_text(rise)} U; }} }}")
        for name in ("rst_n", "scan_en", "scan_inputs", "functional_inputs"):
            add(f"            {name} {{ 01 {{ '0ns' D/U; }} }}")
        for name in ("scan_outputs", "functional_outputs"):
            add(f"            {name} {{ LHX {{ {time_text(strobe)} L/H/X; }} }}")
        add("        }")
        add("    }")
    add("}")
    add("")

    # Burst and execution
    add('PatternBurst "scan_burst" { PatList { "scan_patterns"; } }')
    add("")
    for grade in GRADE_PERIODS_PS:
        add(f'PatternExec "exec_{grade}" {{ PatternBurst "scan_burst"; }}')
    add("")

    # Procedures
    width = len(chains)
    add("Procedures {")
    add('    "load_unload" {')
    add('        W "shift";')
    add(f"        V {{ clk = 0; rst_n = 1; scan_en = 1; functional_inputs = {'0' * len(functional_inputs)}; }}")
    add(f"        Shift {{ V {{ scan_inputs = {'#' * width}; scan_outputs = {'#' * width}; clk = P; }} }}")
    add("    }")
    for grade in GRADE_PERIODS_PS:
        add(f'    "capture_{grade}" {{')
        add('        W "shift";')
        add("        V { scan_en = 0; clk = 0; rst_n = 1; }")
        add(f'        W "capture_{grade}";')
        add(f"        V {{ functional_inputs = {'#' * len(functional_inputs)}; "
            f"functional_outputs = {'#' * len(functional_outputs)}; scan_en = 0; clk = P; }}")
        add(f"        V {{ functional_outputs = {'X' * len(functional_outputs)}; scan_en = 0; clk = P; }}")
        add("    }")
    add("}")
    add("")
    add("MacroDefs {")
    add('    "test_setup" {')
    add('        W "shift";')
    add("        V { clk = 0; rst_n = 1; scan_en = 0; }")
    add("    }")
    add("}")
    add("")
    add('Pattern "scan_patterns" {')
    add('    W "shift";')
    add('    Macro "test_setup";')
    add("}")
    return "\n".join(lines) + "\n"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--chains", required=True, help="stitching list, 'chain position instance' per line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--inversion", default="length",
                        help="expected end-to-end inversion: length (inverted when the length is odd), "
                             "length+1, or one 0 or 1 per chain, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    try:
        directions = read_lef(args.lef)
        listed = read_list(args.chains)
        netlist = read_netlist(args.netlist, directions)
        flops = sorted(shown(name) for name, (master, _) in netlist.cells.items() if FLOP.match(master))
        log(f"read {len(netlist.cells)} cells, {len(netlist.ports)} port bits and {len(flops)} scan flops "
            f"in {time.time() - start:.1f} s")
        count = sum(1 for signal, _ in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", signal))
        if count == 0 or sorted(listed) != list(range(count)):
            raise Fail(f"the netlist has {count} scan inputs, the stitching list chains {sorted(listed)}")

        # Trace every chain back from its scan output
        chain_of = {}
        traced = []
        for chain in range(count):
            cells, segments = trace_chain(netlist, directions, chain, chain_of)
            traced.append((cells, segments))

        # Every scan flop on a chain
        chained = {shown(name) for name in chain_of}
        loose = [flop for flop in flops if flop not in chained]
        if loose:
            raise Fail(f"{len(loose)} scan flop{'s' if len(loose) > 1 else ''} on no chain: {' '.join(loose[:5])}{' ...' if len(loose) > 5 else ''}")

        # Lengths against the stitching list
        for chain, (cells, _) in enumerate(traced):
            if len(cells) != len(listed[chain]):
                raise Fail(f"chain {chain}: {len(cells)} cells traced, {len(listed[chain])} in the stitching list")

        # Inversions against the expected rule
        expected = expected_inversions(args.inversion, [len(cells) for cells, _ in traced])
        chains = []
        totals = {"BUF": 0, "HB": 0, "INV": 0, "CKINV": 0}
        for chain, (cells, segments) in enumerate(traced):
            marks, inversion = inversions(segments)
            kinds = [kind for segment in segments for kind in segment]
            counts = {kind: kinds.count(kind) for kind in totals}
            for kind in totals:
                totals[kind] += counts[kind]
            odd = [index for index, segment in enumerate(segments)
                   if sum(kind in ("INV", "CKINV") for kind in segment) % 2]
            log(f"chain {chain}: {len(cells)} cells, {counts['BUF']} buffers, {counts['HB']} hold cells, "
                f"{counts['INV'] + counts['CKINV']} inverters ({counts['INV']} INV, {counts['CKINV']} CKINV), "
                f"{len(odd)} links with an odd inverter count, inversion {inversion}, expected {expected[chain]}")
            if inversion != expected[chain]:
                raise Fail(f"chain {chain}: inversion {inversion} from scan_in to scan_out, "
                           f"the rule '{args.inversion}' expects {expected[chain]}")
            chains.append((cells, marks, inversion))
        log(f"{len(flops)} scan flops in {count} chains, {totals['BUF']} buffers, {totals['HB']} hold cells, "
            f"{totals['INV']} INV and {totals['CKINV']} CKINV on the shift paths")

        # Order against the stitching list, reported only, since the file follows the netlist
        for chain, (cells, _, _) in enumerate(chains):
            moved = [index for index, (cell, name) in enumerate(zip(cells, listed[chain])) if cell != name]
            if moved:
                first = moved[0]
                log(f"chain {chain}: order differs from the stitching list at {len(moved)} positions, first at {first} "
                    f"(netlist {cells[first]}, list {listed[chain][first]})")
            else:
                log(f"chain {chain}: order equals the stitching list")

        text = stil_text(netlist, chains, (digest(args.netlist), digest(args.chains)))
    except (OSError, ValueError, Fail) as error:
        log(f"FAIL, {error}")
        return 1

    # Write through a temporary file, so a failed run leaves no protocol behind
    temporary = f"{args.out}.new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)
    log(f"wrote {args.out}, {len(text.encode())} bytes, sha256 {hashlib.sha256(text.encode()).hexdigest()}, "
        f"in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
