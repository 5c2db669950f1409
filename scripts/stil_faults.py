#!/usr/bin/env python3
"""Chain trace against faulty copies of the netlist and stitching list."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import write_stil

WRITER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_stil.py")


def log(message):
    print(f"stil_faults: {message}", flush=True)


def written(key):
    """A net or instance as the netlist writes it, escaped names with their closing space."""
    return f"{key} " if key.startswith("\\") else key


def repoint(text, instance, pin, net):
    """Text with one pin of an instance moved to another net or constant."""
    head = re.compile(rf"^ *\S+ +{re.escape(written(instance))} *\(", re.M).search(text)
    if head is None:
        raise SystemExit(f"stil_faults: FAIL, no instance {write_stil.shown(instance)} in the netlist")
    end = text.index(");", head.end())
    connection = re.compile(rf"\.{pin}\((\\\S+ |[^()\s]*)\)").search(text, head.end(), end)
    if connection is None:
        raise SystemExit(f"stil_faults: FAIL, {write_stil.shown(instance)} has no {pin} connection")
    return text[:connection.start(1)] + written(net) + text[connection.end(1):]


def mutants(text, netlist, directions, listed, chains_path):
    """Faulty inputs, each with the extra options and the FAIL line that the writer must print."""
    chains = {}
    chain_of = {}
    keys = {write_stil.shown(key): key for key in netlist.cells}
    for chain in sorted(listed):
        cells, _ = write_stil.trace_chain(netlist, directions, chain, chain_of)
        chains[chain] = [keys[cell] for cell in cells]

    def pins(instance):
        return netlist.cells[instance][1]

    def middle(chain):
        return chains[chain][len(chains[chain]) // 2]

    # Tie a flop's scan input low
    flop = middle(2)
    shown = re.escape(write_stil.shown(flop))
    yield "constant", repoint(text, flop, "SI", "1'b0"), None, [], rf"chain 2: SI of {shown} is tied to 1'b0"

    # Put a flop's scan input on a logic gate's output
    gate, master = next((name, master) for name, (master, _) in netlist.cells.items()
                        if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA)", master) and pins(name).get("Y"))
    net = pins(gate)["Y"]
    yield "logic", repoint(text, flop, "SI", net), None, [], \
        rf"chain 2: net {re.escape(write_stil.shown(net))} is driven by {re.escape(write_stil.shown(gate))} \({master}\), no shift path cell"

    # Put a flop's scan input on a net that nothing drives
    yield "undriven", repoint(text, flop, "SI", "stil_fault_open"), None, [], r"chain 2: net stil_fault_open is undriven"

    # Feed the first flop of a chain from a later flop of the same chain
    net = pins(chains[1][10])["QN"]
    yield "loop", repoint(text, chains[1][0], "SI", net), None, [], rf"chain 1: loop at net {re.escape(write_stil.shown(net))}"

    # Feed a flop of a later chain from a flop of an earlier one
    first, second = middle(3), middle(5)
    yield "two_chains", repoint(text, second, "SI", pins(first)["QN"]), None, [], \
        rf"chain 5: flop {re.escape(write_stil.shown(first))} is on chain 3 too"

    # Bypass a spare flop, so that it stays on no chain
    chain, index = next((chain, index) for chain in sorted(chains) for index, cell in enumerate(chains[chain][:-1])
                        if write_stil.shown(cell).startswith("spare_"))
    spare, following = chains[chain][index], chains[chain][index + 1]
    yield "no_chain", repoint(text, following, "SI", pins(spare)["SI"]), None, [], \
        rf"1 scan flop on no chain: {re.escape(write_stil.shown(spare))}"

    # Drop the last flop of a chain from the stitching list
    with open(chains_path) as handle:
        lines = handle.read().splitlines(keepends=True)
    last = max(number for number, line in enumerate(lines) if line.split()[:1] == ["6"])
    length = len(chains[6])
    yield "length", None, "".join(lines[:last] + lines[last + 1:]), [], \
        rf"chain 6: {length} cells traced, {length - 1} in the stitching list"

    # Add one inverter before a flop's scan input
    inverter = next(master for master, _ in netlist.cells.values() if master.startswith("INVx1"))
    flop = middle(0)
    inverted = repoint(text, flop, "SI", "stil_fault_inverted")
    inverted = inverted.replace("endmodule", f" {inverter} stil_fault_inverter (.A({written(pins(flop)['SI'])}),\n"
                                             f"    .Y(stil_fault_inverted));\nendmodule", 1)
    inversion = len(chains[0]) % 2
    yield "inverter", inverted, None, [], \
        rf"chain 0: inversion {1 - inversion} from scan_in to scan_out, the rule 'length' expects {inversion}"

    # Expect the opposite inversion of the unedited netlist
    yield "rule", None, None, ["--inversion", "length+1"], \
        rf"chain 0: inversion {inversion} from scan_in to scan_out, the rule 'length\+1' expects {1 - inversion}"


def run(name, netlist_path, chains_path, options, expected, lefs, out):
    stil = os.path.join(out, f"{name}.stil")
    command = [sys.executable, WRITER, "--netlist", netlist_path, "--chains", chains_path, "--lef", *lefs, "--out", stil, *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    with open(os.path.join(out, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "FAIL" in line]
    good = (result.returncode != 0 and len(lines) == 1 and not os.path.exists(stil)
            and re.fullmatch(rf"write_stil: FAIL, {expected}", lines[0]) is not None)
    return name, good, lines[0] if lines else f"exit {result.returncode} without a FAIL line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Read and trace the unedited inputs
    os.makedirs(args.out, exist_ok=True)
    try:
        directions = write_stil.read_lef(args.lef)
        listed = write_stil.read_list(args.chains)
        netlist = write_stil.read_netlist(args.netlist, directions)
    except (OSError, write_stil.Fail) as error:
        log(f"FAIL, {error}")
        return 1
    with open(args.netlist) as handle:
        text = handle.read()

    # Write each faulty copy and run the writer on it
    jobs = []
    for name, netlist_text, list_text, options, expected in mutants(text, netlist, directions, listed, args.chains):
        netlist_path, chains_path = args.netlist, args.chains
        if netlist_text is not None:
            netlist_path = os.path.join(args.out, f"{name}.v")
            with open(netlist_path, "w") as handle:
                handle.write(netlist_text)
        if list_text is not None:
            chains_path = os.path.join(args.out, f"{name}.chains.txt")
            with open(chains_path, "w") as handle:
                handle.write(list_text)
        jobs.append((name, netlist_path, chains_path, options, expected))
        log(f"wrote fault {name}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(*job, args.lef, args.out), jobs))

    # Report each fault and remove the large copies
    failed = 0
    for (name, good, line), job in zip(results, jobs):
        if good:
            log(f"{name} fails as it must: {line}")
        else:
            log(f"FAIL, {name} did not fail with its own line: {line}")
            failed += 1
        if job[1] != args.netlist:
            os.remove(job[1])
    if failed:
        log(f"FAIL, {failed} of {len(results)} faults were not found")
        return 1
    log(f"PASS, {len(results)} faults, each failed with its own line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
