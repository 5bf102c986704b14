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


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in simulation.")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--netlist", action="append", required=True, help="the level's own netlist first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--broken", action="store_true", help="break chain 2 in a copy; the run must then fail")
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

    # write models, probes and file list
    netlists = [os.path.abspath(path) for path in args.netlist]
    if args.broken:
        netlists[0] = break_chain(netlists[0], description, args.work)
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
    log("PASS" if passed else f"FAIL (exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
