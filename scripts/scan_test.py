#!/usr/bin/env python3
"""Inputs of the scan test simulation from the test protocol."""

import argparse
import os
import re
import sys

from scan_shift import copy_models

CHAINS = 8
BENCH = "scan_test_tb"
CONTROLS = ("clk", "scan_en", "rst_n")
FUNCTIONAL_PORTS = (("in_valid", 1), ("in_cfg", 1), ("in_sof", 1), ("in_data", 192),
                    ("north_tmg", 24), ("north_tlm", 34))
TOP_KEYWORDS = {"STIL", "Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
                "PatternExec", "Procedures", "MacroDefs", "Pattern", "UserKeywords", "UserFunctions",
                "Include", "Spec", "Selector", "Variables", "Ann"}
UNITS = {"fs": 1, "ps": 1000, "ns": 1000000, "us": 1000000000}
CODE_MULTIPLIER = 709
CODE_OFFSET = 419
CODE_MIXER = 1237


class ProtocolError(Exception):
    pass


# Position code of a cell, one to one within a chain. The shifts and the
# second multiplication mix the bits, so that no load alternates from cell
# to cell: with every flop inverting, an alternating load would hide a
# chain that is off by one cell.
def position_code(chain, position, bits):
    mask = (1 << bits) - 1
    code = (position * CODE_MULTIPLIER + chain * CODE_OFFSET) & mask
    code ^= code >> 5
    code = (code * CODE_MIXER) & mask
    return code ^ (code >> 3)


def code_bits(longest):
    return max(1, (longest - 1).bit_length())


# Load bit of a cell: one load a code bit, then the complement of bit 0
def load_bit(chain, position, load, bits):
    code = position_code(chain, position, bits)
    if load < bits:
        return (code >> load) & 1
    return 1 - (code & 1)


# Tokens and blocks of the file

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|(\{\*.*?\*\})|("[^"]*")|('[^']*')|([{};=!])|([^\s{};="'!]+)""", re.S)


class Node:
    def __init__(self, words, children, line):
        self.words = words
        self.children = children
        self.line = line

    def head(self):
        return self.words[0] if self.words else ""

    def where(self):
        return f"line {self.line}"


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ProtocolError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        token = next((group for group in match.groups() if group is not None), None)
        if token is not None:
            tokens.append((token, line))
        line += text.count("\n", match.start(), match.end())
        position = match.end()
    return tokens


def parse_blocks(tokens, start=0, closing=False):
    nodes = []
    words = []
    first_line = None
    index = start
    while index < len(tokens):
        token, line = tokens[index]
        if first_line is None:
            first_line = line
        if token.startswith("{*"):
            if words not in ([], ["Ann"]):
                raise ProtocolError(f"line {line}: annotation inside a statement")
            nodes.append(Node(["Ann", token], None, line))
            words = []
            first_line = None
        elif token == ";":
            if words:
                nodes.append(Node(words, None, first_line))
            words = []
            first_line = None
        elif token == "{":
            children, index = parse_blocks(tokens, index + 1, True)
            nodes.append(Node(words, children, first_line))
            words = []
            first_line = None
        elif token == "}":
            if not closing:
                raise ProtocolError(f"line {line}: '}}' without a block")
            if words:
                raise ProtocolError(f"line {line}: statement '{' '.join(words)}' without ';'")
            return nodes, index
        else:
            words.append(token)
        index += 1
    if closing:
        raise ProtocolError("the file ends inside a block")
    if words:
        raise ProtocolError(f"line {first_line}: statement '{' '.join(words)}' without ';'")
    return nodes, index


def name_of(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    if re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", word):
        return word
    raise ProtocolError(f"not a name: {word}")


def time_of(word, where):
    match = re.fullmatch(r"'\s*([0-9]+(?:\.[0-9]+)?)\s*(fs|ps|ns|us)\s*'", word)
    if not match:
        raise ProtocolError(f"{where}: time {word} is not a number with ns or ps")
    value = float(match.group(1)) * UNITS[match.group(2)]
    if abs(value - round(value)) > 1e-6:
        raise ProtocolError(f"{where}: time {word} is finer than 1 fs")
    return int(round(value))


def unexpected(node, block):
    return ProtocolError(f"{node.where()}: unexpected '{' '.join(node.words)}' in {block}")


# Protocol blocks

class Protocol:
    def __init__(self, text):
        nodes, _ = parse_blocks(tokenize(text))
        self.signals = {}
        self.scan_in_signals = set()
        self.scan_out_signals = set()
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        if not nodes or nodes[0].words != ["STIL", "1.0"]:
            raise ProtocolError("the file does not begin with 'STIL 1.0;'")
        readers = {"Signals": self.read_signals, "SignalGroups": self.read_groups,
                   "ScanStructures": self.read_scan, "Timing": self.read_timing,
                   "Procedures": self.read_procedures, "MacroDefs": self.read_macros,
                   "Pattern": self.read_pattern}
        for node in nodes[1:]:
            if node.head() not in TOP_KEYWORDS:
                raise ProtocolError(f"{node.where()}: unknown block {node.head()}")
            if node.head() in readers:
                if node.children is None:
                    raise ProtocolError(f"{node.where()}: {node.head()} without a block")
                readers[node.head()](node)
        for block, found in (("Signals", self.signals), ("SignalGroups", self.groups),
                             ("ScanStructures", self.chains), ("Timing", self.tables),
                             ("Procedures", self.procedures), ("Pattern", self.pattern)):
            if not found:
                raise ProtocolError(f"no {block} block")

    def read_signals(self, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) != 2 or node.words[1] not in ("In", "Out"):
                raise unexpected(node, "Signals")
            name = name_of(node.words[0])
            if name in self.signals:
                raise ProtocolError(f"{node.where()}: signal {name} given twice")
            self.signals[name] = node.words[1]
            for attribute in node.children or []:
                if attribute.words == ["ScanIn"] and node.words[1] == "In":
                    self.scan_in_signals.add(name)
                elif attribute.words == ["ScanOut"] and node.words[1] == "Out":
                    self.scan_out_signals.add(name)
                elif attribute.head() != "Ann":
                    raise unexpected(attribute, f"signal {name}")

    def expand(self, expression, where):
        text = expression.strip("'").strip()
        terms = re.findall(r'\s*("[^"]*"|[A-Za-z_][\w\[\]\.]*)\s*(\+|$)', text)
        if "".join(term + plus for term, plus in terms).replace(" ", "") != text.replace(" ", ""):
            raise ProtocolError(f"{where}: signal expression {expression} is not names joined by '+'")
        members = []
        for term, _ in terms:
            name = name_of(term)
            if name in self.signals:
                members.append(name)
            elif name in self.groups:
                members.extend(self.groups[name])
            else:
                raise ProtocolError(f"{where}: {name} is no signal or group")
        if len(set(members)) != len(members):
            raise ProtocolError(f"{where}: {expression} names a signal twice")
        return members

    def read_groups(self, block):
        if len(block.words) != 1:
            raise ProtocolError(f"{block.where()}: named SignalGroups blocks are not read")
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) != 3 or node.words[1] != "=" or not node.words[2].startswith("'") or node.children:
                raise unexpected(node, "SignalGroups")
            name = name_of(node.words[0])
            if name in self.groups or name in self.signals:
                raise ProtocolError(f"{node.where()}: group {name} given twice")
            self.groups[name] = self.expand(node.words[2], node.where())

    def members(self, word, where):
        name = name_of(word)
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise ProtocolError(f"{where}: {name} is no signal or group")

    def read_scan(self, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if node.head() != "ScanChain" or len(node.words) != 2 or node.children is None:
                raise unexpected(node, "ScanStructures")
            self.chains.append(self.read_chain(name_of(node.words[1]), node))

    def read_chain(self, name, block):
        chain = {"name": name, "cells": [], "marks": []}
        for node in block.children:
            key = node.head()
            where = node.where()
            if key == "Ann":
                continue
            if node.children is not None:
                raise unexpected(node, f"chain {name}")
            if key in ("ScanLength", "ScanInversion") and len(node.words) == 2 and node.words[1].isdigit():
                chain[key] = int(node.words[1])
            elif key in ("ScanIn", "ScanOut", "ScanMasterClock") and len(node.words) == 2:
                chain[key] = name_of(node.words[1])
            elif key == "ScanCells" and not chain["cells"]:
                inverted = 0
                for word in node.words[1:]:
                    if word == "!":
                        inverted ^= 1
                    else:
                        chain["cells"].append(name_of(word))
                        chain["marks"].append(inverted)
                        inverted = 0
                if inverted:
                    raise ProtocolError(f"{where}: chain {name} ends with '!'")
            else:
                raise unexpected(node, f"chain {name}")
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"):
            if key not in chain:
                raise ProtocolError(f"{block.where()}: chain {name} has no {key}")
        if chain["ScanInversion"] not in (0, 1):
            raise ProtocolError(f"{block.where()}: chain {name} has ScanInversion {chain['ScanInversion']}")
        if chain["ScanLength"] != len(chain["cells"]):
            raise ProtocolError(f"{block.where()}: chain {name} has ScanLength {chain['ScanLength']} "
                                f"and {len(chain['cells'])} cells")
        if chain["ScanIn"] not in self.scan_in_signals or chain["ScanOut"] not in self.scan_out_signals:
            raise ProtocolError(f"{block.where()}: chain {name} runs from {chain['ScanIn']} to {chain['ScanOut']}, "
                                f"which are not both scan signals")
        if chain["ScanMasterClock"] != "clk":
            raise ProtocolError(f"{block.where()}: chain {name} is clocked by {chain['ScanMasterClock']}")
        inversion = 0
        chain["inversions"] = []
        for mark in chain["marks"]:
            inversion ^= mark
            chain["inversions"].append(inversion)
        return chain

    def read_timing(self, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if node.head() != "WaveformTable" or len(node.words) != 2 or node.children is None:
                raise unexpected(node, "Timing")
            name = name_of(node.words[1])
            table = {"period": None, "waves": {}}
            for item in node.children:
                if item.head() == "Ann":
                    continue
                if item.head() == "Period" and len(item.words) == 2 and item.children is None:
                    table["period"] = time_of(item.words[1], item.where())
                elif item.words == ["Waveforms"] and item.children is not None:
                    self.read_waveforms(name, table, item)
                else:
                    raise unexpected(item, f"waveform table {name}")
            if not table["period"]:
                raise ProtocolError(f"{node.where()}: waveform table {name} has no period")
            self.tables[name] = table

    def read_waveforms(self, name, table, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) != 1 or node.children is None:
                raise unexpected(node, f"waveforms of {name}")
            for wave in node.children:
                if wave.head() == "Ann":
                    continue
                if len(wave.words) != 1 or wave.children is None or not re.fullmatch(r"[0-9A-Za-z#%]+", wave.words[0]):
                    raise unexpected(wave, f"waveforms of {name}")
                codes = wave.words[0]
                events = {code: [] for code in codes}
                for step in wave.children:
                    if len(step.words) != 2 or step.children is not None:
                        raise unexpected(step, f"waveform {codes} of {name}")
                    moment = time_of(step.words[0], step.where())
                    actions = step.words[1].split("/")
                    if len(actions) == 1:
                        actions = actions * len(codes)
                    if len(actions) != len(codes) or any(action not in "DULHX" or len(action) != 1 for action in actions):
                        raise ProtocolError(f"{step.where()}: events {step.words[1]} don't fit {codes}")
                    for code, action in zip(codes, actions):
                        events[code].append((moment, action))
                for signal in self.members(node.words[0], node.where()):
                    for code, steps in events.items():
                        earlier = table["waves"].get((signal, code))
                        if earlier is not None and earlier != steps:
                            raise ProtocolError(f"{wave.where()}: {signal} {code} given twice in {name}")
                        if not steps or steps != sorted(steps) or steps[-1][0] >= table["period"]:
                            raise ProtocolError(f"{wave.where()}: events of {signal} {code} out of order or period")
                        table["waves"][(signal, code)] = steps

    def read_statements(self, block, where):
        statements = []
        for node in block.children:
            key = node.head()
            if key == "Ann":
                continue
            if key in ("W", "WaveformTable") and len(node.words) == 2 and node.children is None:
                statements.append(("W", name_of(node.words[1]), node.where()))
            elif key in ("V", "Vector", "C", "Condition") and len(node.words) == 1 and node.children is not None:
                statements.append((key[0], self.read_assignments(node), node.where()))
            elif key == "Shift" and len(node.words) == 1 and node.children is not None:
                inner = self.read_statements(node, where)
                if len(inner) != 1 or inner[0][0] != "V":
                    raise ProtocolError(f"{node.where()}: Shift holds other than one vector")
                statements.append(("S", inner[0][1], node.where()))
            elif key in ("Call", "Macro") and len(node.words) == 2 and node.children is None:
                statements.append((key, name_of(node.words[1]), node.where()))
            else:
                raise unexpected(node, where)
        return statements

    def read_assignments(self, block):
        assignments = []
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) < 3 or node.words[1] != "=" or node.children is not None:
                raise unexpected(node, "a vector")
            members = self.members(node.words[0], node.where())
            codes = ""
            words = node.words[2:]
            index = 0
            while index < len(words):
                repeat = re.fullmatch(r"\\r(\d+)", words[index])
                if repeat and index + 1 < len(words):
                    codes += words[index + 1] * int(repeat.group(1))
                    index += 2
                elif re.fullmatch(r"[0-9A-Za-z#%]+", words[index]):
                    codes += words[index]
                    index += 1
                else:
                    raise ProtocolError(f"{node.where()}: unreadable data {words[index]}")
            if len(codes) != len(members):
                raise ProtocolError(f"{node.where()}: {len(codes)} codes for the {len(members)} signals of {node.words[0]}")
            assignments.extend(zip(members, codes))
        return assignments

    def read_procedures(self, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) != 1 or node.children is None:
                raise unexpected(node, "Procedures")
            self.procedures[name_of(node.words[0])] = self.read_statements(node, f"procedure {node.words[0]}")

    def read_macros(self, block):
        for node in block.children:
            if node.head() == "Ann":
                continue
            if len(node.words) != 1 or node.children is None:
                raise unexpected(node, "MacroDefs")
            self.macros[name_of(node.words[0])] = self.read_statements(node, f"macro {node.words[0]}")

    def read_pattern(self, block):
        if self.pattern is not None:
            raise ProtocolError(f"{block.where()}: a second Pattern block")
        self.pattern = self.read_statements(block, "the pattern")


# Netlist: ports, scan flops, clock gates and memories

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CLOCK_PATH = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+")
SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|SDFL|ASYNC)\w*_ASAP7_75t_\w+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module):
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ProtocolError(f"{path} has no module {module}")
        body = match.group(1)
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = "In" if direction == "input" else "Out"
            else:
                self.ports[name] = "In" if direction == "input" else "Out"
        self.flops = []
        self.flop_clocks = {}
        self.gates = {}
        self.drivers = {}
        self.memories = []
        for cell, name, pins in INSTANCE.findall(body):
            connections = dict(PIN.findall(pins))
            if cell.startswith("SDFH"):
                self.flops.append(name)
                self.flop_clocks[name] = connections.get("CLK")
            elif cell.startswith("ICG"):
                self.gates[name] = connections.get("CLK")
                self.drivers[connections.get("GCLK")] = (name, "gate")
            elif CLOCK_PATH.fullmatch(cell):
                self.drivers[connections.get("Y")] = (name, "inverter" if "INV" in cell else "buffer")
                self.drivers.setdefault(("input", name), connections.get("A"))
            elif SEQUENTIAL.fullmatch(cell):
                raise ProtocolError(f"{name} is a {cell}, which the scan test does not model")
            elif cell.startswith("fake"):
                size = re.search(r"_(\d+)x(\d+)$", cell)
                if not size:
                    raise ProtocolError(f"memory {name} is a {cell} of no known size")
                self.memories.append((name, int(size.group(1)), int(size.group(2))))
        if not self.flops:
            raise ProtocolError(f"{path} has no scan flops")

    # Clock gates on the way from a clock pin to the clock port, nearest first
    def gates_of(self, net):
        gates = []
        inversions = 0
        seen = set()
        while net != "clk":
            if net in seen or net not in self.drivers:
                raise ProtocolError(f"clock net {net} does not lead to clk through buffers, inverters and clock gates")
            seen.add(net)
            name, kind = self.drivers[net]
            if kind == "gate":
                gates.append(name)
                net = self.gates[name]
            else:
                inversions += kind == "inverter"
                net = self.drivers[("input", name)]
        return gates, inversions % 2


def reference(name, pin):
    separator = " ." if name.startswith("\\") else "."
    return f"{BENCH}.dut.{name}{separator}{pin}"


def write_probe(netlist, path):
    gate_index = {name: index for index, name in enumerate(sorted(netlist.gates))}
    lines = ["// Scan flop states, D pins and clock enables of the netlist",
             "", "module scan_test_probe;", "",
             f"  logic [{len(netlist.flops) - 1}:0] state;",
             f"  logic [{len(netlist.flops) - 1}:0] data;",
             f"  logic [{len(netlist.flops) - 1}:0] enable;",
             f"  logic [{max(len(gate_index), 1) - 1}:0] gate_on;", ""]
    for name, index in gate_index.items():
        lines.append(f"  assign gate_on[{index}] = {reference(name, 'ENA')} | {reference(name, 'SE')};")
    lines.append("")
    ungated = 0
    for index, name in enumerate(netlist.flops):
        gates, inverted = netlist.gates_of(netlist.flop_clocks[name])
        if inverted:
            raise ProtocolError(f"the clock of {plain(name)} is inverted from clk")
        lines.append(f"  assign state[{index}] = ~{reference(name, 'QN')};")
        lines.append(f"  assign data[{index}] = {reference(name, 'D')};")
        if gates:
            lines.append(f"  assign enable[{index}] = {' & '.join(f'gate_on[{gate_index[gate]}]' for gate in gates)};")
        else:
            lines.append(f"  assign enable[{index}] = 1'b1;")
            ungated += 1
    lines += ["", "  task automatic fill_memories();"]
    for name, words, width in netlist.memories:
        lines.append(f"    for (int address = 0; address < {words}; address++)")
        lines.append(f"      {reference(name, 'mem')}[address] = {BENCH}.random_word({width});")
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return ungated


# Procedure vectors as timed events for the bench

class Planner:
    def __init__(self, protocol, functional):
        self.protocol = protocol
        self.functional = functional
        self.table = None
        self.codes = {}
        self.scan_ins = [chain["ScanIn"] for chain in protocol.chains]
        self.scan_outs = [chain["ScanOut"] for chain in protocol.chains]

    def run(self, statements, where, depth=0):
        vectors = []
        for kind, value, line in statements:
            if kind == "W":
                if value not in self.protocol.tables:
                    raise ProtocolError(f"{line}: no waveform table {value}")
                self.table = value
            elif kind in ("V", "C", "S"):
                for signal, code in value:
                    self.codes[signal] = code
                if kind != "C":
                    vectors.append(self.vector(kind == "S", {signal for signal, _ in value}, f"{where}, {line}"))
            else:
                # IEEE 1450 calls procedures and expands macros, but the
                # pattern block calls its test_setup macro, so Call looks in both
                called = self.protocol.procedures.get(value) if kind == "Call" else None
                called = called if called is not None else self.protocol.macros.get(value)
                if called is None:
                    raise ProtocolError(f"{line}: no procedure or macro {value}")
                if depth > 4:
                    raise ProtocolError(f"{line}: {value} is called too deep")
                vectors += self.run(called, f"{value}", depth + 1)
        return vectors

    def steps(self, signal, code, where):
        if self.table is None:
            raise ProtocolError(f"{where}: a vector before any waveform table")
        steps = self.protocol.tables[self.table]["waves"].get((signal, code))
        if steps is None:
            raise ProtocolError(f"{where}: {signal} has no waveform {code} in table {self.table}")
        return steps

    # One event of the same time for 0 and 1, or for L and H
    def parameter_time(self, signal, codes, actions, where):
        found = [self.steps(signal, code, where) for code in codes]
        if any(len(steps) != 1 for steps in found) or [steps[0][1] for steps in found] != actions \
                or found[0][0][0] != found[1][0][0]:
            raise ProtocolError(f"{where}: waveforms {''.join(codes)} of {signal} in table {self.table} "
                                f"are not one event at one time")
        return found[0][0][0]

    # Pattern data stands for the bit applied, so a signal that carries it
    # over from an earlier vector keeps its last value and is not strobed
    def vector(self, shift, assigned, where):
        table = self.protocol.tables[self.table]
        events = {}

        def add(moment, kind, index, value, width):
            group = events.setdefault(moment, {})
            if kind in CONTROLS:
                group[kind] = value
            else:
                group.setdefault(kind, ["-"] * width)[index] = value

        for signal, direction in self.protocol.signals.items():
            code = self.codes.get(signal)
            if code is None or (code in "#%" and signal not in assigned):
                continue
            if direction == "In":
                if code in "#%":
                    moment = self.parameter_time(signal, "01", ["D", "U"], where)
                    value = "p"
                    steps = [(moment, None)]
                else:
                    steps = self.steps(signal, code, where)
                for moment, action in steps:
                    if action is not None:
                        if action not in "DU":
                            raise ProtocolError(f"{where}: input {signal} gets event {action}")
                        value = "0" if action == "D" else "1"
                    if signal in CONTROLS:
                        if value == "p":
                            raise ProtocolError(f"{where}: {signal} takes pattern data")
                        add(moment, signal, 0, value, 1)
                    elif signal in self.scan_ins:
                        if value == "p" and not shift:
                            raise ProtocolError(f"{where}: scan data outside the shift vector")
                        add(moment, "scan_in", self.scan_ins.index(signal), value, CHAINS)
                    elif signal in self.functional:
                        add(moment, "func", self.functional.index(signal), value, len(self.functional))
                    else:
                        raise ProtocolError(f"{where}: input {signal} is neither control, scan nor functional")
            elif signal in self.scan_outs:
                if code in "#%":
                    if not shift:
                        raise ProtocolError(f"{where}: scan output data outside the shift vector")
                    moment = self.parameter_time(signal, "LH", ["L", "H"], where)
                    add(moment, "strobe", self.scan_outs.index(signal), "p", CHAINS)
                elif any(action != "X" for _, action in self.steps(signal, code, where)):
                    raise ProtocolError(f"{where}: scan output {signal} is compared with a fixed value")
            # Functional outputs carry no expected data, so they are not strobed
            elif code not in "#%" and any(action != "X" for _, action in self.steps(signal, code, where)):
                raise ProtocolError(f"{where}: output {signal} is compared with a fixed value")
        for moment, group in events.items():
            if group.get("clk") == "1" and len(group) > 1:
                raise ProtocolError(f"{where}: {', '.join(sorted(group))} change at the rising clock edge")
        return {"period": table["period"], "shift": shift, "table": self.table, "events": events}


def format_vector(vector, widths):
    lines = [f"vector {vector['period']} {int(vector['shift'])} {len(vector['events'])} {vector['table']}"]
    for moment in sorted(vector["events"]):
        group = vector["events"][moment]
        fields = [group.get(name, "-") for name in CONTROLS]
        fields += ["".join(group.get(kind, "-" * width)) for kind, width in widths]
        lines.append(f"at {moment} {' '.join(fields)}")
    return lines


def check_signals(protocol, netlist):
    if protocol.signals != netlist.ports:
        extra = sorted(set(protocol.signals) - set(netlist.ports))
        missing = sorted(set(netlist.ports) - set(protocol.signals))
        wrong = sorted(name for name in set(protocol.signals) & set(netlist.ports)
                       if protocol.signals[name] != netlist.ports[name])
        raise ProtocolError(f"signals differ from the ports: not ports {extra[:4]}, missing {missing[:4]}, "
                            f"wrong direction {wrong[:4]}")
    functional = [f"{port}[{bit}]" if width > 1 else port for port, width in FUNCTIONAL_PORTS for bit in range(width)]
    inputs = [name for name, direction in netlist.ports.items() if direction == "In"]
    outputs = [name for name, direction in netlist.ports.items() if direction == "Out"]
    scan_outputs = [f"scan_out[{k}]" for k in range(CHAINS)]
    for group, expected in (("all_inputs", inputs), ("all_outputs", outputs),
                            ("scan_inputs", [f"scan_in[{k}]" for k in range(CHAINS)]),
                            ("scan_outputs", scan_outputs), ("functional_inputs", functional),
                            ("functional_outputs", [name for name in outputs if name not in scan_outputs])):
        if sorted(protocol.groups.get(group, [])) != sorted(expected):
            raise ProtocolError(f"group {group} does not hold exactly the {len(expected)} signals it must")
    if sorted(protocol.scan_in_signals) != sorted(f"scan_in[{k}]" for k in range(CHAINS)) or \
            sorted(protocol.scan_out_signals) != sorted(f"scan_out[{k}]" for k in range(CHAINS)):
        raise ProtocolError("ScanIn and ScanOut attributes are not on scan_in[*] and scan_out[*]")
    return functional


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True, help="test protocol")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--capture", default="capture_625", help="capture procedure")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder of the plan")
    parser.add_argument("--sources", help="folder of the probe, models and file list, if not the plan's")
    parser.add_argument("models", nargs="+", help="the project's own models")
    args = parser.parse_args()

    try:
        sources = args.sources or args.out
        os.makedirs(args.out, exist_ok=True)
        os.makedirs(sources, exist_ok=True)
        for path in (args.stil, args.netlist):
            if not os.path.isfile(path):
                raise ProtocolError(f"no file {path}")
        with open(args.stil) as handle:
            protocol = Protocol(handle.read())
        print(f"scan_test: read {args.stil}: {len(protocol.signals)} signals, {len(protocol.chains)} chains, "
              f"tables {' '.join(protocol.tables)}")
        netlist = Netlist(args.netlist, "hibiscus_prc")
        print(f"scan_test: read {args.netlist}: {len(netlist.flops)} scan flops, {len(netlist.gates)} clock gates")
        functional = check_signals(protocol, netlist)

        # Chains against the netlist
        for end, port in (("ScanIn", "scan_in"), ("ScanOut", "scan_out")):
            if sorted(chain[end] for chain in protocol.chains) != sorted(f"{port}[{k}]" for k in range(CHAINS)):
                raise ProtocolError(f"the chains do not use {port}[0] to {port}[{CHAINS - 1}] once each")
        protocol.chains.sort(key=lambda chain: int(chain["ScanIn"][8:-1]))
        index = {plain(name): number for number, name in enumerate(netlist.flops)}
        listed = {}
        for chain in protocol.chains:
            for position, cell in enumerate(chain["cells"]):
                if cell not in index:
                    raise ProtocolError(f"cell {cell} of chain {chain['name']} is no scan flop of the netlist")
                if cell in listed:
                    raise ProtocolError(f"cell {cell} is in chain {listed[cell]} and in chain {chain['name']}")
                listed[cell] = chain["name"]
        unlisted = [plain(name) for name in netlist.flops if plain(name) not in listed]
        for cell in unlisted[:10]:
            print(f"scan_test: ERROR scan flop {cell} of the netlist is not in the file")

        # Procedures in the order that the bench applies them
        if "load_unload" not in protocol.procedures or args.capture not in protocol.procedures:
            raise ProtocolError(f"the file lacks procedure load_unload or {args.capture}")
        planner = Planner(protocol, functional)
        setup = planner.run(protocol.pattern, "the pattern")
        load = planner.run(protocol.procedures["load_unload"], "load_unload")
        capture = planner.run(protocol.procedures[args.capture], args.capture)
        if [vector["shift"] for vector in load].count(True) != 1 or any(vector["shift"] for vector in setup + capture):
            raise ProtocolError("load_unload must hold the one Shift vector")
        if not any(group.get("clk") == "1" for vector in capture for group in vector["events"].values()):
            raise ProtocolError(f"{args.capture} has no rising clock edge")
        resets = [group["rst_n"] for vector in setup + load + capture for group in vector["events"].values()
                  if "rst_n" in group]
        if not resets or set(resets) != {"1"} or not any("rst_n" in group for vector in setup
                                                          for group in vector["events"].values()):
            raise ProtocolError("rst_n is not held at 1 from the test set-up on")
        for name, vectors in (("setup", setup), ("load_unload", load), (args.capture, capture)):
            print(f"scan_test: {name}: {len(vectors)} vectors of "
                  f"{', '.join(sorted(set(str(vector['period'] / 1000) + ' ps' for vector in vectors)))}")

        ungated = write_probe(netlist, os.path.join(sources, "probe.sv"))
        print(f"scan_test: {ungated} scan flops on the ungated clock, "
              f"{len(netlist.flops) - ungated} behind a clock gate, {len(netlist.memories)} memories")
        cells, _ = copy_models(args.kit, sources, args.models)
    except (OSError, ValueError, KeyError, IndexError, ProtocolError) as error:
        print(f"scan_test: FAIL, {error}")
        return 1

    # Plan for the bench
    longest = max(chain["ScanLength"] for chain in protocol.chains)
    lines = [f"flops {len(netlist.flops)}", f"unlisted {len(unlisted)}",
             f"code {code_bits(longest)} {CODE_MULTIPLIER} {CODE_OFFSET} {CODE_MIXER}", f"chains {len(protocol.chains)} {longest}"]
    for chain in protocol.chains:
        lines.append(f"chain {chain['name']} {chain['ScanIn'][8:-1]} {chain['ScanOut'][9:-1]} "
                     f"{chain['ScanLength']} {chain['ScanInversion']}")
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"cell {index[cell]} {chain['inversions'][position]} {cell}")
    widths = (("scan_in", CHAINS), ("func", len(functional)), ("strobe", CHAINS))
    for name, vectors in (("setup", setup), ("load_unload", load), ("capture", capture)):
        lines.append(f"procedure {name} {len(vectors)}")
        for vector in vectors:
            lines += format_vector(vector, widths)
    with open(os.path.join(args.out, "plan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(sources, "sim.f"), "w") as handle:
        for path in [args.netlist] + cells + args.models + [os.path.join(sources, "probe.sv"), args.bench]:
            handle.write(path + "\n")
    print(f"scan_test: {len(protocol.chains)} chains of {' '.join(str(c['ScanLength']) for c in protocol.chains)} cells, "
          f"{code_bits(longest) + 1} loads, plan in {os.path.join(args.out, 'plan.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
