#!/usr/bin/env python3
# PRU proof against release 1.2, stage by stage

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

# Stages whose registers hold moved work, with the stage where both designs
# meet again. Every other register is compared one cycle at a time.
SEGMENTS = [
    ("stages 2 to 3", [2], 3),
    ("stages 7 to 8", [7], 8),
    ("stages 9 to 10", [9], 10),
    ("stages 11 to 12", [11], 12),
]

# Pass bit of a tag
PASS = 6

# Parts of the moved work: the registers to compare (all of the meeting
# stage when None), bits held constant in both designs and in the present
# design alone, a register field enumerated in the query, and the products:
# whole, or split into chunks of the given width, cut to bounded free values
# or not
PARTS = [
    # part, segment, ends, fixed, fixed in the present design, field, products
    ("stages 2 to 3, pass 0, x_i against the reference, release 1.2", "stages 2 to 3", ["x_i"],
     {"g_stage[1].stage_tag": {PASS: 0}}, {}, None, ("reference", "release", "i")),
    ("stages 2 to 3, pass 0, x_i against the reference, present", "stages 2 to 3", ["x_i"],
     {"g_stage[1].stage_tag": {PASS: 0}}, {}, None, ("reference", "present", "i")),
    ("stages 2 to 3, pass 0, x_q against the reference, release 1.2", "stages 2 to 3", ["x_q"],
     {"g_stage[1].stage_tag": {PASS: 0}}, {}, None, ("reference", "release", "q")),
    ("stages 2 to 3, pass 0, x_q against the reference, present", "stages 2 to 3", ["x_q"],
     {"g_stage[1].stage_tag": {PASS: 0}}, {}, None, ("reference", "present", "q")),
    ("stages 2 to 3, pass 1", "stages 2 to 3", None, {"g_stage[1].stage_tag": {PASS: 1}},
     {"gain": dict((k, (0x8000 >> k) & 1) for k in range(16))}, None, ("whole", 0, False)),
    ("stages 2 to 3, threshold and tag", "stages 2 to 3", ["threshold3", "g_stage[3].stage_tag"], {}, {}, None,
     ("whole", 0, False)),
    ("stages 7 to 8", "stages 7 to 8", None, {}, {}, None, ("chunks", 6, True)),
    ("stages 9 to 10, k10", "stages 9 to 10", ["k10"], {}, {}, None, ("sweep", 0, False)),
    ("stages 9 to 10, a, shift, clip and tag", "stages 9 to 10",
     ["a10_i", "a10_q", "half_shift10", "clip10", "g_stage[10].stage_tag"], {}, {}, None, ("whole", 0, False)),
    ("stages 11 to 12, c12_i", "stages 11 to 12", ["c12_i"], {}, {}, ("half_shift10", 4, 0), ("chunks", 8, True)),
    ("stages 11 to 12, c12_q", "stages 11 to 12", ["c12_q"], {}, {}, ("half_shift10", 4, 0), ("chunks", 8, True)),
    ("stages 11 to 12, a, clip and tag", "stages 11 to 12", ["a12_i", "a12_q", "clip12", "g_stage[12].stage_tag"],
     {}, {}, None, ("whole", 0, False)),
]

GATE_NAME = re.compile(r"^(.*u_(?:snap_)?gate)\.gated_clk$")
STAGE_GATE = re.compile(r"^g_stage\[(\d+)\]\.u_gate$")


def log(message):
    print(f"pru_proof: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def run(command, log_file, timeout=None, cwd=None):
    with open(log_file, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode


# Read one design into a flat netlist of plain registers
def read_design(work, top, sources):
    script = os.path.join(work, f"{top}.ys")
    json_file = os.path.join(work, f"{top}.json")
    with open(script, "w") as out:
        out.write(f"read_slang {' '.join(sources)} --top {top}\n")
        out.write(f"hierarchy -top {top}\nproc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
        out.write(f"write_json {json_file}\n")
    if run(["yosys", "-q", script], os.path.join(work, f"{top}.log")) != 0:
        fail(f"yosys could not read {top}, see {work}/{top}.log")
    return Design(json.load(open(json_file))["modules"][top], top)


class Design:
    def __init__(self, module, top):
        self.module = module
        self.top = top
        self.cells = module["cells"]
        self.public = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.public[bit].append(name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)

        # Group the flops by the public wire that holds them
        self.registers = collections.OrderedDict()
        self.next_bit = {}
        self.gate = {}
        for name, cell in self.cells.items():
            if cell["type"] in ("$dlatch",):
                continue
            if cell["type"] != "$dff":
                if "ff" in cell["type"] or "latch" in cell["type"]:
                    fail(f"{top}: unexpected storage cell {cell['type']} ({name})")
                continue
            q = cell["connections"]["Q"]
            d = cell["connections"]["D"]
            owner = self.owner(q)
            if owner is None:
                fail(f"{top}: flop {name} has no public name")
            self.registers.setdefault(owner, []).extend(q)
            for qbit, dbit in zip(q, d):
                self.next_bit[qbit] = dbit
            gate = self.clock_gate(cell["connections"]["CLK"][0])
            if self.gate.setdefault(owner, gate) != gate:
                fail(f"{top}: {owner} is loaded on two clocks")

    def owner(self, bits):
        best = None
        for name in self.public.get(bits[0], []):
            net = self.module["netnames"][name]["bits"]
            if all(bit in net for bit in bits):
                if best is None or len(net) < len(self.module["netnames"][best]["bits"]):
                    best = name
        return best

    def clock_gate(self, bit):
        names = self.public.get(bit, [])
        for name in names:
            match = GATE_NAME.match(name)
            if match:
                return match.group(1)
        if "clk" in names:
            return "clk"
        fail(f"{self.top}: a clock net ({', '.join(names[:3])}) comes from no clock gate")

    def stage(self, register):
        match = STAGE_GATE.match(self.gate[register])
        return int(match.group(1)) if match else None

    def stage_registers(self, stages):
        return [name for name in self.registers if self.stage(name) in stages]

    def net_bits(self, name):
        return self.module["netnames"][name]["bits"]

    # Cut the netlist into a combinational part: flops of the transparent
    # registers pass their next value, every other flop becomes an input
    # named after its register, and the outputs are the next values of the
    # end registers, the given nets and the module outputs if asked for
    def part(self, transparent, ends, nets, outputs, fixed, constants=None):
        substitute = {}
        for name in transparent:
            for bit in self.registers[name]:
                substitute[bit] = self.next_bit[bit]
        for name, bits in fixed.items():
            for index, value in bits.items():
                substitute[self.net_bits(name)[index]] = str(value)

        def resolve(bit, depth=0):
            while isinstance(bit, int) and bit in substitute:
                bit = substitute[bit]
                depth += 1
                if depth > 64:
                    fail(f"{self.top}: loop through transparent registers")
            return bit

        register_of = {}
        for name, bits in self.registers.items():
            if name not in transparent:
                for bit in bits:
                    register_of[bit] = name

        port_bits = collections.OrderedDict()
        constants = constants or {}
        for name in ends:
            if name in constants:
                width = len(self.registers[name])
                port_bits[f"{name}.next"] = [str((constants[name] >> k) & 1) for k in range(width)]
            else:
                port_bits[f"{name}.next"] = [resolve(self.next_bit[bit]) for bit in self.registers[name]]
        for name in nets:
            port_bits[name] = [resolve(bit) for bit in self.net_bits(name)]
        if outputs:
            for name, port in self.module["ports"].items():
                if port["direction"] == "output":
                    port_bits[name] = [resolve(bit) for bit in port["bits"]]

        # Walk the cone back to registers and inputs
        cells = {}
        inputs = collections.OrderedDict()
        seen = set()
        stack = [bit for bits in port_bits.values() for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in register_of:
                inputs[register_of[bit]] = True
                continue
            driver = self.driver.get(bit)
            if driver is None:
                fail(f"{self.top}: undriven net {', '.join(self.public.get(bit, ['?']))}")
            if isinstance(driver, tuple):
                inputs[driver[1]] = True
                continue
            cell = self.cells[driver]
            if cell["type"] in ("$dff", "$dlatch"):
                fail(f"{self.top}: the cone reaches a clock gate latch ({driver})")
            if driver in cells:
                continue
            connections = {}
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    bits = [resolve(b) for b in bits]
                    stack.extend(b for b in bits if isinstance(b, int))
                connections[port] = bits
            cells[driver] = dict(cell, connections=connections)

        # Input ports take the register's own bits, so fixed bits stay tied
        ports = {}
        for name in inputs:
            if name in self.registers:
                bits = self.registers[name]
            else:
                bits = self.module["ports"][name]["bits"]
            ports[name] = {"direction": "input", "bits": bits}
        taken = set(b for port in ports.values() for b in port["bits"])
        fresh = max([b for b in self.driver if isinstance(b, int)] + list(taken) + [1]) + 1
        netnames = {}
        for name, bits in port_bits.items():
            # An output that is a bare input or constant needs its own bits
            out = []
            assigns = []
            for bit in bits:
                out.append(fresh)
                assigns.append((bit, fresh))
                fresh += 1
            ports[name] = {"direction": "output", "bits": out}
            for index, (source, target) in enumerate(assigns):
                cells[f"$buffer${name}${index}"] = {
                    "hide_name": 1, "type": "$pos",
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": "00000000000000000000000000000001",
                                   "Y_WIDTH": "00000000000000000000000000000001"},
                    "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [source], "Y": [target]}}
        for name, port in ports.items():
            netnames[name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
        return {"ports": ports, "cells": cells, "netnames": netnames}, list(inputs)


def write_pair(work, stem, release_part, present_part):
    modules = {}
    for top, part in (("release", release_part), ("present", present_part)):
        modules[top] = dict(part, attributes={}, parameter_default_values={})
    with open(os.path.join(work, f"{stem}.json"), "w") as out:
        json.dump({"creator": "pru_proof", "modules": modules}, out)


# Copy of a part whose input bits [high:0] of a register reach the cone
# only through their OR, in bit 0
def reduced_copy(part, register, high):
    copy = json.loads(json.dumps(part))
    bits = copy["ports"][register]["bits"]
    fresh = max(b for p in copy["ports"].values() for b in p["bits"] if isinstance(b, int)) + 1
    fresh = max([fresh] + [b + 1 for c in copy["cells"].values() for v in c["connections"].values()
                           for b in v if isinstance(b, int)])
    substitute = dict((bits[k], "0") for k in range(1, high + 1))
    substitute[bits[0]] = fresh
    for cell in copy["cells"].values():
        for port, connection in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [substitute.get(b, b) for b in connection]
    copy["cells"]["$reduced$or"] = {
        "hide_name": 1, "type": "$reduce_or",
        "parameters": {"A_SIGNED": "0", "A_WIDTH": format(high + 1, "032b"), "Y_WIDTH": format(1, "032b")},
        "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": bits[:high + 1], "Y": [fresh]}}
    return copy


# Exhaustive sweep of a part's miter, compiled with the simulator
def sweep(work, stem, build, harness, threads, timeout):
    start = time.time()
    script = os.path.join(work, f"{stem}.ys")
    with open(script, "w") as out:
        out.write(f"read_json {stem}.json\n")
        out.write("miter -equiv -flatten -make_outputs -ignore_gold_x release present miter\n")
        out.write(f"hierarchy -top miter\nopt -fast\nwrite_verilog -noattr {stem}.v\n")
    if run(["yosys", "-q", f"{stem}.ys"], os.path.join(work, f"{stem}.yosys.out"), cwd=work) != 0:
        return "ERROR", f"yosys could not write the miter, see {work}/{stem}.yosys.out", time.time() - start
    ports = re.findall(r"^\s*input (?:\[(\d+):0\] )?(\S+);", open(os.path.join(work, f"{stem}.v")).read(), re.M)
    if sorted(name for _, name in ports) != ["in_q8", "in_t8"]:
        return "ERROR", f"the sweep covers q8 and t8, but the part reads {', '.join(n for _, n in ports)}", 0
    model_dir = os.path.join(work, f"{stem}.model")
    command = build.split() + [model_dir, f"{stem}.v", harness]
    if run(command, os.path.join(work, f"{stem}.build.log"), cwd=work) != 0:
        return "ERROR", f"the sweep did not build, see {work}/{stem}.build.log", time.time() - start
    step = (1 << 16) // threads
    processes = []
    for k in range(threads):
        first, last = k * step, (k + 1) * step if k < threads - 1 else 1 << 16
        out = open(os.path.join(work, f"{stem}.sweep{k}.log"), "w")
        processes.append((subprocess.Popen([os.path.join(model_dir, "sweep"), str(first), str(last)], stdout=out,
                                           stderr=subprocess.STDOUT), out))
    codes = []
    for process, out in processes:
        try:
            codes.append(process.wait(timeout=max(1, timeout - (time.time() - start))))
        except subprocess.TimeoutExpired:
            process.kill()
            codes.append(None)
        out.close()
    seconds = time.time() - start
    lines = [open(os.path.join(work, f"{stem}.sweep{k}.log")).read().strip() for k in range(threads)]
    runs = sum(int(m) for line in lines for m in re.findall(r": (\d+) runs", line))
    if None in codes:
        return "UNDECIDED", f"the sweep did not end within {timeout} s", seconds
    if any(c not in (0, 1) for c in codes) or runs != 1 << 33:
        return "ERROR", f"{runs} of {1 << 33} runs, exits {codes}", seconds
    differ = sum(int(m) for line in lines for m in re.findall(r"(\d+) differ", line))
    if differ:
        first = next(line.splitlines()[0] for line in lines if "differs at" in line)
        return "FAIL", f"{differ} of {runs} runs differ, first {first[len('differs at '):]}", seconds
    return "PROVED", f"{runs:,} runs equal", seconds


# Read the reference of pass 0's projection, which holds both forms
def read_reference(work, path):
    script = os.path.join(work, "reference.ys")
    with open(script, "w") as out:
        out.write(f"read_slang {path} --top pru_x_reference\nhierarchy -top pru_x_reference\nproc\nflatten\n")
        out.write(f"opt_clean\nwrite_json {work}/reference.json\n")
    if run(["yosys", "-q", script], os.path.join(work, "reference.log")) != 0:
        fail(f"yosys could not read the reference, see {work}/reference.log")
    return json.load(open(os.path.join(work, "reference.json")))["modules"]["pru_x_reference"]


# One form of the reference with the ports of a part's channel
def reference_side(module, form, channel):
    side = json.loads(json.dumps(module))
    ports = {}
    for name, port in side["ports"].items():
        if port["direction"] == "input":
            ports[name.replace("_i", f"_{channel}")] = port
        elif name == f"x_{form}":
            ports[f"x_{channel}.next"] = port
    side["ports"] = ports
    for name, port in ports.items():
        side["netnames"][name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
    return side


# The reference's own claim: both forms give the same x for every z, prior
# and gain, with the products in bytes, cut
def build_reference_lemma(work, stem, path, maps):
    script = os.path.join(work, f"{stem}.ys")
    with open(script, "w") as out:
        out.write(f"read_slang {path} --top pru_x_reference\nhierarchy -top pru_x_reference\nproc\nflatten\nopt_clean\n")
        out.write(f"techmap -autoproc -D CHUNK=8 -map {maps['bytes']}\nopt_expr\nopt_merge\nopt_clean\n")
        out.write(f"techmap -D CHUNK=8 -map {maps['cut']}\nopt_clean\nstat\nwrite_smt2 {stem}.smt2\n")
    if run(["yosys", "-q", "-l", f"{stem}.yosys.log", script], os.path.join(work, f"{stem}.yosys.out"), cwd=work) != 0:
        fail(f"yosys could not build the reference lemma, see {work}/{stem}.yosys.out")
    smt = open(os.path.join(work, f"{stem}.smt2")).read()
    cuts = len(re.findall(r"^; yosys-smt2-anyseq ", smt, re.M))
    lines = ["(set-logic QF_UFBV)", smt, "(declare-fun s () |pru_x_reference_s|)",
             "(assert (|pru_x_reference_n differ| s))", "(check-sat)"]
    with open(os.path.join(work, f"{stem}.query.smt2"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return cuts


# A product map against the plain products of a test module, in narrow
# chunks so that every product is split
def build_map_check(work, stem, path, product_map, chunk):
    script = os.path.join(work, f"{stem}.ys")
    with open(script, "w") as out:
        out.write(f"read_slang {path} --top pru_product_maps\nhierarchy -top pru_product_maps\nproc\nopt_clean\n")
        out.write("rename pru_product_maps plain\ncopy plain mapped\n")
        if "chunk" in os.path.basename(product_map):
            # Narrow the operands first, as the split parts do
            out.write("wreduce mapped\nopt_clean mapped\n")
        out.write(f"techmap -autoproc -D CHUNK={chunk} -map {product_map} mapped\nopt_clean\n")
        out.write("miter -equiv -flatten -make_outputs -ignore_gold_x plain mapped miter\nhierarchy -top miter\n")
        out.write(f"opt -fast\nstat\nwrite_smt2 {stem}.smt2\n")
    if run(["yosys", "-q", "-l", f"{stem}.yosys.log", script], os.path.join(work, f"{stem}.yosys.out"), cwd=work) != 0:
        fail(f"yosys could not build the map check {stem}, see {work}/{stem}.yosys.out")
    log_text = open(os.path.join(work, f"{stem}.yosys.log")).read()
    splits = len(re.findall(r"Using template \S+ for cells of type \$mul", log_text))
    smt = open(os.path.join(work, f"{stem}.smt2")).read()
    lines = ["(set-logic QF_UFBV)", smt, "(declare-fun s () |miter_s|)", "(assert (|miter_n trigger| s))", "(check-sat)"]
    with open(os.path.join(work, f"{stem}.query.smt2"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return splits


# Build the miter of one part and write it for the solver
def build_miter(work, stem, products, maps):
    kind, chunk, cut = products
    script = os.path.join(work, f"{stem}.ys")
    with open(script, "w") as out:
        out.write(f"read_json {stem}.json\n")
        out.write("miter -equiv -flatten -make_outputs -ignore_gold_x release present miter\n")
        out.write("hierarchy -top miter\nopt_clean\n")
        if kind != "whole":
            # Split every product, so that both designs share the chunk
            # products.
            if kind == "chunks":
                # Strip the operands' copies of their sign bits first, so that
                # chunks of both designs line up
                out.write("wreduce\nopt_clean\n")
            out.write(f"techmap -autoproc -D CHUNK={chunk} -map {maps[kind]}\nopt_expr\nopt_merge\nopt_clean\n")
        if cut:
            out.write(f"techmap -D CHUNK={chunk} -map {maps['cut']}\nopt_clean\n")
        out.write("opt -fast\n")
        out.write("stat\n")
        out.write(f"write_smt2 -wires {stem}.smt2\n")
    if run(["yosys", "-q", "-l", f"{stem}.yosys.log", f"{stem}.ys"], os.path.join(work, f"{stem}.yosys.out"),
           cwd=work) != 0:
        fail(f"yosys could not build the miter of {stem}, see {work}/{stem}.yosys.out")
    smt = open(os.path.join(work, f"{stem}.smt2")).read()
    assumes = len(re.findall(r"^; yosys-smt2-assume ", smt, re.M))
    cuts = len(re.findall(r"^; yosys-smt2-anyseq ", smt, re.M))
    inputs = dict((name, int(width)) for name, width in re.findall(r"^; yosys-smt2-input (\S+) (\d+)", smt, re.M))
    return smt, assumes, cuts, inputs


def input_term(smt, name):
    match = re.search(r"^; yosys-smt2-input %s \d+\n(?:;.*\n)*\(declare-fun (\|[^|]+\|)" % re.escape(name), smt, re.M)
    if not match:
        match = re.search(r"\(define-fun \|miter_n %s\| \(\(state \|miter_s\|\)\)" % re.escape(name), smt)
        if not match:
            fail(f"no solver term for input {name}")
        return f"(|miter_n {name}| s)"
    return f"({match.group(1)} s)"


def write_query(work, stem, smt, assumes, field, inputs):
    lines = ["(set-logic QF_UFBV)", smt, "(declare-fun s () |miter_s|)"]
    lines += [f"(assert (|miter_u {k}| s))" for k in range(assumes)]
    lines.append("(assert (|miter_n trigger| s))")
    cases = [None]
    if field:
        name, high, low = field
        port = f"in_{name}"
        if port not in inputs:
            fail(f"{stem}: {name} is no input of the part")
        term = input_term(smt, port)
        width = high - low + 1
        cases = list(range(1 << width))
    for case in cases:
        if case is None:
            lines.append("(check-sat)")
        else:
            lines.append("(push 1)")
            lines.append(f"(assert (= ((_ extract {high} {low}) {term}) (_ bv{case} {width})))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
    with open(os.path.join(work, f"{stem}.query.smt2"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(cases)


def solve(work, stem, cases, timeout):
    start = time.time()
    try:
        solver = ["yices-smt2"] + (["--incremental"] if cases > 1 else [])
        code = run(solver + [f"{stem}.query.smt2"], os.path.join(work, f"{stem}.solver.log"), timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"no answer within {timeout} s", time.time() - start
    answers = open(os.path.join(work, f"{stem}.solver.log")).read().split()
    seconds = time.time() - start
    if code != 0 or any(a not in ("sat", "unsat") for a in answers):
        return "ERROR", f"solver exit {code}, see {work}/{stem}.solver.log", seconds
    if len(answers) != cases:
        return "ERROR", f"{len(answers)} answers to {cases} cases", seconds
    failing = [k for k, a in enumerate(answers) if a == "sat"]
    if failing:
        return "FAIL", f"differs in {len(failing)} of {cases} cases, first case {failing[0]}", seconds
    return "PROVED", f"{cases} case{'s' if cases > 1 else ''} unsat", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--release", nargs="+", required=True)
    parser.add_argument("--present", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--maps", required=True, help="folder of the product maps")
    parser.add_argument("--build-model", required=True, help="command that compiles a sweep")
    parser.add_argument("--sweep-threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="run the parts whose names hold one of these words")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    os.makedirs(work, exist_ok=True)
    maps = dict((kind, os.path.realpath(os.path.join(args.maps, f"pru_{kind}_products.v")))
                for kind in ("byte", "chunk", "cut"))
    maps["bytes"], maps["chunks"] = maps["byte"], maps["chunk"]
    harness = os.path.realpath(os.path.join(args.maps, "pru_k_sweep.cpp"))
    reference_path = os.path.realpath(os.path.join(args.maps, "pru_x_reference.sv"))
    maps_path = os.path.realpath(os.path.join(args.maps, "pru_product_maps.sv"))
    release_sources = [os.path.realpath(s) for s in args.release]
    present_sources = [os.path.realpath(s) for s in args.present]
    start = time.time()

    log("reading release 1.2's PRU and the present PRU")
    release = read_design(work, "hib_pru_release", release_sources)
    present = read_design(work, "hib_pru", present_sources)
    log(f"{len(release.registers)} registers in release 1.2, {len(present.registers)} in the present PRU")
    reference = read_reference(work, reference_path)

    # Clock gates of the registers both designs hold
    moved = set()
    for name, stages, meet in SEGMENTS:
        for design in (release, present):
            for register in design.stage_registers(stages):
                moved.add((design.top, register))
    shared = [r for r in present.registers if r in release.registers]
    only = sorted(set(release.registers) ^ set(present.registers))
    for register in shared:
        if release.gate[register] != present.gate[register]:
            fail(f"{register} is loaded by {release.gate[register]} in release 1.2 and {present.gate[register]} now")
    for register in only:
        design = release if register in release.registers else present
        if (design.top, register) not in moved:
            fail(f"{register} of {design.top} lies outside every stage of moved work")
    gates = sorted(set(present.gate.values()))
    log(f"clocks: {len(shared)} registers in both designs, each on the same clock gate in both; "
        f"{len(only)} registers of one design, each in a stage of moved work; {len(gates)} clocks")

    # Parts: one cycle of every register outside moved work and stage 1,
    # stage 1 for each pass, and the moved work
    meets = [meet for _, _, meet in SEGMENTS]
    one_step_groups = collections.OrderedDict()
    for register in shared:
        stage = present.stage(register)
        if ("hib_pru", register) in moved or stage in meets or stage == 1:
            continue
        group = f"stage {stage}" if stage is not None else "control, banks and x store"
        one_step_groups.setdefault(group, []).append(register)
    gate_enables = [f"{gate}.enable" for gate in gates if gate != "clk"]
    stage_one = release.stage_registers([1])
    if sorted(stage_one) != sorted(present.stage_registers([1])):
        fail("stage 1 holds different registers in the two designs")
    whole = ("whole", 0, False)

    jobs = []
    for group, registers in one_step_groups.items():
        control = group.startswith("control")
        jobs.append(dict(part=f"one cycle, {group}", ends=registers, nets=gate_enables if control else [],
                         outputs=control))
    jobs.append(dict(part="stage 1, pass 0", ends=stage_one, fixed={"select_tag": {PASS: 0}}))
    jobs.append(dict(part="stage 1, pass 1, gain 1.0", ends=stage_one, fixed={"select_tag": {PASS: 1}},
                     constants={"gain": 0x8000}))
    for part, segment, ends, fixed, present_fixed, field, products in PARTS:
        stages, meet = next((s, m) for n, s, m in SEGMENTS if n == segment)
        jobs.append(dict(part=part, stages=stages, ends=ends, meet=meet, fixed=fixed, present_fixed=present_fixed,
                         field=field, products=products))

    # Every register of a meeting stage must be compared, for both passes
    # where a part holds the pass bit
    for name, stages, meet in SEGMENTS:
        covered = collections.defaultdict(set)
        for part, segment, ends, fixed, present_fixed, field, products in PARTS:
            if segment == name:
                values = [bits[PASS] for register, bits in fixed.items() if register.endswith("stage_tag")]
                for register in ends if ends is not None else present.stage_registers([meet]):
                    covered[register].update(values or [0, 1])
        for register in set(present.stage_registers([meet])) | set(release.stage_registers([meet])):
            if covered[register] != {0, 1}:
                fail(f"{name}: {register} is not compared for every pass")

    jobs.append(dict(part="pass 0 reference, release 1.2's form against the present form", lemma=True))

    # The product maps, which every split part rests on
    for kind, label in (("bytes", "byte map"), ("chunks", "chunk map")):
        for chunk in (2, 3):
            jobs.append(dict(part=f"{label} against whole products, {chunk}-bit chunks", map_check=(kind, chunk)))

    # K is swept over t8[29:14] and t8[13:0] != 0, so each design's stage 9
    # must read t8[13:0] only through that bit
    for design in (release, present):
        label = "release 1.2" if design is release else "present"
        jobs.append(dict(part=f"stage 9, t8[13:0] only through its OR, {label}", ends=design.stage_registers([9]),
                         alone=design, reduce=("t8", 13)))
    if args.only:
        jobs = [job for job in jobs if any(word in job["part"] for word in args.only)]

    def prepare(job):
        part = job["part"]
        products = job.get("products", whole)
        field = job.get("field")
        stem = re.sub(r"[^a-z0-9]+", "_", part.lower()).strip("_")
        if "map_check" in job:
            kind, chunk = job["map_check"]
            splits = build_map_check(work, stem, maps_path, maps[kind], chunk)
            if splits == 0:
                fail(f"{part}: the map split no product")
            return part, stem, 1, f"{splits} product shapes split", 1
        if job.get("lemma"):
            cuts = build_reference_lemma(work, stem, reference_path, maps)
            return part, stem, 1, f"products in 8-bit chunks, {cuts} chunk products cut", 1
        kind = products[0]
        if kind == "reference":
            job = dict(job, alone=release if products[1] == "release" else present)
        parts = {}
        for design in [job["alone"]] if "alone" in job else (release, present):
            transparent = design.stage_registers(job.get("stages", []))
            ends = job.get("ends")
            end_registers = ends if ends is not None else design.stage_registers([job["meet"]])
            own_fixed = dict(job.get("fixed", {}))
            if design is present:
                own_fixed.update(job.get("present_fixed", {}))
            parts[design.top] = design.part(transparent, end_registers, job.get("nets", []),
                                            job.get("outputs", False), own_fixed,
                                            job.get("constants") if design is release else None)
        if kind == "reference":
            release_part, release_inputs = parts[job["alone"].top]
            present_part, present_inputs = reference_side(reference, products[1], products[2]), []
        elif "alone" in job:
            alone, _ = parts[job["alone"].top]
            register, high = job["reduce"]
            if register not in alone["ports"]:
                fail(f"{part}: {register} is no input of stage 9")
            release_part, present_part = alone, reduced_copy(alone, register, high)
            release_inputs = present_inputs = []
        else:
            (release_part, release_inputs), (present_part, present_inputs) = parts["hib_pru_release"], parts["hib_pru"]
        for design, inputs in (("hib_pru_release", release_inputs), ("hib_pru", present_inputs)):
            leaks = [i for i in inputs if (design, i) in moved]
            if leaks:
                fail(f"{part}: {design} reads moved work of another part ({', '.join(leaks)})")
        # An input that only one design reads joins the other unread
        for one, other in ((release_part, present_part), (present_part, release_part)):
            for name, port in one["ports"].items():
                if name in other["ports"]:
                    continue
                if port["direction"] == "output":
                    fail(f"{part}: {name} is compared in one design only")
                fresh = max([b for p in other["ports"].values() for b in p["bits"] if isinstance(b, int)]
                            + [b for c in other["cells"].values() for bits in c["connections"].values()
                               for b in bits if isinstance(b, int)]) + 1
                bits = list(range(fresh, fresh + len(port["bits"])))
                other["ports"][name] = {"direction": "input", "bits": bits}
                other["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        write_pair(work, stem, release_part, present_part)
        ends_count = sum(1 for p in present_part["ports"].values() if p["direction"] == "output")
        if kind == "reference":
            products = whole
        kind, chunk, cut = products
        if kind == "sweep":
            return part, stem, 0, "every q8 and t8[29:14], t8[13:0] at 0 and 1", ends_count
        smt, assumes, cuts, inputs = build_miter(work, stem, products, maps)
        cases = write_query(work, stem, smt, assumes, field, inputs)
        method = "whole products" if kind == "whole" else f"products in {chunk}-bit chunks"
        if job.get("products", whole)[0] == "reference":
            method = "against the reference, " + method
        if cut:
            method += f", {cuts} chunk products cut"
        if field:
            method += f", {field[0]}[{field[1]}:{field[2]}] enumerated"
        return part, stem, cases, method, ends_count

    def prove(job):
        part, stem, cases, method, ends_count = prepare(job)
        if job.get("products", whole)[0] == "sweep":
            status, detail, seconds = sweep(work, stem, args.build_model, harness, args.sweep_threads, args.timeout)
        else:
            status, detail, seconds = solve(work, stem, cases, args.timeout)
        return part, status, detail, seconds, method, ends_count

    # Solve the parts side by side, then run each sweep on every thread
    results = []
    sweeps = [job for job in jobs if job.get("products", whole)[0] == "sweep"]
    solved = [job for job in jobs if job not in sweeps]
    log(f"{len(jobs)} parts, {len(solved)} for the solver on {args.threads} threads and {len(sweeps)} swept "
        f"on {args.sweep_threads}, {args.timeout} s each")

    def report(outcome):
        part, status, detail, seconds, method, ends_count = outcome
        log(f"{part}: {status} in {seconds:.1f} s ({ends_count} outputs, {method}; {detail})")
        results.append((part, status))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for future in concurrent.futures.as_completed([pool.submit(prove, job) for job in solved]):
            report(future.result())
    for job in sweeps:
        report(prove(job))

    failed = [part for part, status in results if status != "PROVED"]
    total = time.time() - start
    if failed:
        fail(f"{len(failed)} of {len(results)} parts not proved ({'; '.join(failed)}) after {total:.0f} s")
    log(f"PASS, {len(results)} of {len(results)} parts proved after {total:.0f} s")


if __name__ == "__main__":
    main()
