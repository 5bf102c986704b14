#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from clock_gates import read_gates, tie_pin_low  # noqa: E402
from gate_cells import own_models, write_cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def log(message):
    print(f"scan-sim: {message}", flush=True)


def reference(hierarchy, pin):
    parts = [part if IDENTIFIER.match(part) else f"\\{part} " for part in hierarchy]
    return "dut." + ".".join(parts) + f".{pin}"


def flops_of(chain):
    return [cell for cell in chain["cells"] if cell["kind"] == "flop"]


def write_includes(description, work):
    chains = description["chains"]
    lengths = [len(flops_of(chain)) for chain in chains]
    longest = max(lengths)

    def bits(values):
        return f"{longest}'b" + "".join("1" if value else "0" for value in reversed(values)).rjust(longest, "0")

    setup = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int MAX_LENGTH = {longest};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
             f"localparam logic [CHAINS-1:0] INVERT_OUT = {len(chains)}'b"
             + "".join("1" if chain["inverted"] else "0" for chain in reversed(chains)) + ";",
             "localparam logic [MAX_LENGTH-1:0] INVERT [CHAINS] = '{"
             + ",\n  ".join(bits([cell["inverted"] for cell in flops_of(chain)]) for chain in chains) + "};",
             "wire [MAX_LENGTH-1:0] probe [CHAINS];"]
    if description["design"] == "pmsc_top":
        setup.insert(0, "`define SCAN_TOP")
    with open(os.path.join(work, "scan_setup.svh"), "w") as output:
        output.write("\n".join(setup) + "\n")

    with open(os.path.join(work, "scan_probes.svh"), "w") as output:
        for index, chain in enumerate(chains):
            for position, cell in enumerate(flops_of(chain)):
                output.write(f"assign probe[{index}][{position}] = {reference(cell['hierarchy'], cell['output'])};\n")


def statement_span(text, instance):
    """Find the instance statement of a cell in a netlist."""
    name = f"\\{instance} " if not IDENTIFIER.match(instance) else f" {instance} "
    start = text.find(name)
    if start < 0:
        raise RuntimeError(f"instance {instance} not found")
    return start, text.index(";", start)


def break_chain(netlist, description, work):
    """Drop the middle flop of chain 2 from a copy of the level's own netlist."""
    chain = description["chains"][2]
    flops = [cell for cell in flops_of(chain) if len(cell["hierarchy"]) == 1]
    if len(flops) < 3:
        raise RuntimeError("chain 2 has fewer than three flops of the level's own")
    middle = len(flops) // 2
    before, dropped, after = flops[middle - 1], flops[middle], flops[middle + 1]
    text = open(netlist).read()

    start, end = statement_span(text, before["hierarchy"][0])
    output_net = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1)
    start, end = statement_span(text, after["hierarchy"][0])
    statement = re.sub(r"\.SI\([^)]*\)", f".SI({output_net})", text[start:end])
    text = text[:start] + statement + text[end:]

    path = os.path.join(work, "broken_" + os.path.basename(netlist))
    with open(path, "w") as output:
        output.write(text)
    log(f"broken copy {path}: {after['hierarchy'][0]} now shifts from {before['hierarchy'][0]}, "
        f"so {dropped['hierarchy'][0]} drops out of chain 2")
    return path


def gated_chain_flops(gates, chains):
    """Map each gate to the chain flops behind it."""
    positions = {tuple(cell["hierarchy"]): (index, position)
                 for index, chain in enumerate(chains) for position, cell in enumerate(flops_of(chain))}
    behind = {}
    for gate in gates:
        flops = [positions[tuple(register["hierarchy"])] for register in gate["registers"]
                 if tuple(register["hierarchy"]) in positions]
        behind["/".join(gate["hierarchy"])] = flops
    return behind


def tie_gate(netlist, gates, behind, work):
    """Tie low the test enable of the level's own gate with the most chain flops behind it, in a copy."""
    own = [gate for gate in gates if len(gate["hierarchy"]) == 1 and behind["/".join(gate["hierarchy"])]]
    if not own:
        raise RuntimeError("no gate of the level's own netlist has chain flops behind it")
    gate = max(own, key=lambda gate: len(behind["/".join(gate["hierarchy"])]))
    name = gate["hierarchy"][0]
    path = tie_pin_low(netlist, name, os.path.join(work, "tied_" + os.path.basename(netlist)))
    log(f"tied copy {path}: SE of {name} is 0, so its {len(behind[name])} chain flops must not shift")
    return name, path


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in simulation.")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--netlist", action="append", required=True, help="the level's own netlist first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--broken", action="store_true", help="break chain 2 in a copy; the run must then fail")
    parser.add_argument("--tie-test-enable", action="store_true",
                        help="tie one gate's SE low in a copy; its flops must then fail")
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    description = json.load(open(args.chains))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    chains = description["chains"]
    log(f"{description['design']}: {len(chains)} chains of "
        f"{' '.join(str(len(flops_of(chain))) for chain in chains)} flops")

    # check that scan_en opens every gate
    netlists = [os.path.abspath(path) for path in args.netlist]
    gates = read_gates(netlists, description["design"])
    behind = gated_chain_flops(gates, chains)
    log(f"{len(gates)} clock gates, {sum(map(len, behind.values()))} chain flops behind them")
    loose = [gate for gate in gates if gate["test_enable"] != "scan_en" or gate["test_enable_inverted"]]
    for gate in loose[:10]:
        log(f"gate {'/'.join(gate['hierarchy'])} takes SE from {gate['test_enable'] or 'logic'}"
            f"{' inverted' if gate['test_enable_inverted'] else ''}, not from scan_en")
    if loose and not args.tie_test_enable:
        log(f"FAIL {len(loose)} gates without scan_en on SE")
        return 1

    # write models, probes and file list
    if args.broken:
        netlists[0] = break_chain(netlists[0], description, args.work)
    if args.tie_test_enable:
        try:
            tied, netlists[0] = tie_gate(netlists[0], gates, behind, args.work)
        except RuntimeError as error:
            log(f"FAIL {error}")
            return 1
    cells = write_cell_models(os.path.join(args.work, "cells"))
    write_includes(description, args.work)
    models = own_models(ROOT, cells)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as output:
        output.write(f"+incdir+{os.path.abspath(args.work)}\n")
        output.write("\n".join(cells + models + netlists + [os.path.join(HERE, "tb_scan.sv")]) + "\n")

    # run the simulator
    run = command.format(files=files, top="tb_scan")
    log(f"simulating ({run})")
    log_path = os.path.join(args.work, "scan.log")
    names = {}
    for index, chain in enumerate(chains):
        for position, cell in enumerate(flops_of(chain)):
            names[(index, position)] = "/".join(cell["hierarchy"])
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=args.work)
        for line in process.stdout:
            match = re.search(r"chain (\d+) position (\d+)", line)
            if match:
                line = line.rstrip("\n") + f" ({names.get((int(match.group(1)), int(match.group(2))), '?')})\n"
            log_file.write(line)
            if line.startswith("scan:") or "error" in line.lower():
                print(line, end="", flush=True)
        status = process.wait()
    passed = status == 0 and any(line.startswith("scan: PASS") for line in open(log_path))
    log(f"log in {log_path}")

    if args.broken:
        if passed:
            log("FAIL the broken chain passed")
            return 1
        log("the broken chain failed, as it must")
        return 0
    if args.tie_test_enable:
        tied_flops = {names[position] for position in behind[tied]}
        named = [re.search(r"\(([^()]*)\)$", line.strip()) for line in open(log_path) if "MISMATCH" in line]
        missed = [match.group(1) for match in named if match and match.group(1) in tied_flops]
        if passed or not missed:
            log(f"FAIL the flops behind {tied} shifted with its SE tied low")
            return 1
        log(f"the flops behind {tied} failed to shift, as they must ({len(missed)} reported mismatches name them)")
        return 0
    log("PASS" if passed else f"FAIL (exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
