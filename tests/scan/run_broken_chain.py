#!/usr/bin/env python3
# Broken chain against the three chain walks

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
from clock_gates import connect_pin  # noqa: E402


def log(message):
    print(f"broken-chain: {message}", flush=True)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pick_flop(description, index):
    """Choose the middle flop of the level's own on a chain, with what each walk has passed before it."""
    cells = description["chains"][index]["cells"]
    own = [position for position, cell in enumerate(cells) if cell["kind"] == "flop" and len(cell["hierarchy"]) == 1]
    if len(own) < 3:
        raise RuntimeError(f"chain {index} has fewer than three flops of the level's own")
    position = own[len(own) // 2]
    before = cells[:position]
    return {"flop": cells[position]["hierarchy"][0], "cells": position,
            "flops": sum(cell["kind"] == "flop" for cell in before),
            "own_flops": sum(cell["kind"] == "flop" and len(cell["hierarchy"]) == 1 for cell in before),
            "blocks": len({cell["hierarchy"][0] for cell in before if len(cell["hierarchy"]) > 1})}


def cut_def(path, flop, copy):
    """Take the flop's SI off its net in a copy of the DEF."""
    text = open(path).read()
    pin = f"( {def_name(flop)} SI )"
    start = text.index("\nNETS ")
    count = text.count(pin, start)
    if count != 1:
        raise RuntimeError(f"{count} connections {pin} in the nets of {path}")
    at = text.index(pin, start)
    with open(copy, "w") as output:
        output.write(text[:at] + text[at + len(pin):])


def cut_netlist(path, flop, copy):
    """Leave the flop's SI unconnected in a copy of the netlist."""
    connect_pin(path, flop, copy, "SI", "")


def run(name, command, log_path):
    log(f"{name}: {command}")
    with open(log_path, "w") as output:
        status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = open(log_path, errors="replace").read().splitlines()
    log(f"{name}: exit {status}, log in {log_path}")
    return status, lines


def main():
    parser = argparse.ArgumentParser(description="Cut one chain in copies of the top's final layout and require "
                                     "every chain walk to fail at the cut. FLOORPLAN_COMMAND runs the floorplan "
                                     "check on {def}, and TARGETS_COMMAND the target check on {def} into {out}.")
    parser.add_argument("--chains", required=True, help="chain description of the good top (JSON)")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    commands = {name: os.environ.get(name) for name in ("FLOORPLAN_COMMAND", "TARGETS_COMMAND")}
    for name, command in commands.items():
        if not command:
            log(f"FAIL {name} is not set")
            return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    description = json.load(open(args.chains))
    try:
        cut = pick_flop(description, args.chain)
        broken_def = os.path.join(work, "broken_" + os.path.basename(args.def_file))
        broken_netlist = os.path.join(work, "broken_" + os.path.basename(args.netlist))
        cut_def(args.def_file, cut["flop"], broken_def)
        cut_netlist(args.netlist, cut["flop"], broken_netlist)
    except (RuntimeError, ValueError, IndexError) as error:
        log(f"FAIL {error}")
        return 1
    port = f"scan_in[{args.chain}]"
    log(f"copies {broken_def} and {broken_netlist} leave SI of {cut['flop']} open, so the chain from {port} "
        f"stops after {cut['cells']} cells, {cut['flops']} flops, {cut['own_flops']} of them the top's, "
        f"and {cut['blocks']} slices")
    verdicts = {}

    # chain description
    status, lines = run("scan_chains", f"python3 scripts/scan_chains.py --top {description['design']} "
                        f"--netlist {broken_netlist} --netlist {os.path.abspath(args.slice_netlist)} "
                        f"--json {work}/scan_chains.json --table {work}/scan_chains.rst",
                        os.path.join(work, "scan_chains.log"))
    expected = f"FAIL {description['design']}: chain from {port} reaches nothing after {cut['cells']} cells"
    verdicts["scan_chains"] = status != 0 and any(line.endswith(expected) for line in lines)

    # layout targets
    command = commands["TARGETS_COMMAND"].format(**{"def": broken_def, "out": os.path.join(work, "targets")})
    status, lines = run("check_targets", command, os.path.join(work, "check_targets.log"))
    expected = f"ERROR top: chain from {port} reaches nothing after {cut['flops']} flops"
    verdicts["check_targets"] = status != 0 and any(line.endswith(expected) for line in lines) and \
        any(re.match(r"check_targets: chains_top +not measured .*FAIL$", line) for line in lines) and \
        any(re.match(r"check_targets: chains_slice .*PASS$", line) for line in lines)

    # floorplan check
    command = commands["FLOORPLAN_COMMAND"].format(**{"def": broken_def})
    status, lines = run("check_floorplan", command, os.path.join(work, "check_floorplan.log"))
    stop = f"check_floorplan: chain {args.chain}: {cut['own_flops']} top flops, {cut['blocks']} slices, ends at "
    others = [line for line in lines if re.match(r"check_floorplan: chain \d+: .*ends at scan_out", line)]
    failed = [line for line in lines if line.startswith("check_floorplan: FAIL chains_connected")]
    verdicts["check_floorplan"] = status != 0 and stop in [line.rstrip() + " " for line in lines] and \
        len(others) == len(description["chains"]) - 1 and len(failed) == 1 and \
        failed[0].count(" ends at ") == 1 and f"chain {args.chain} ends at ''" in failed[0]

    for name, verdict in verdicts.items():
        log(f"{name}: {'failed at the cut, as it must' if verdict else 'FAIL, did not fail at the cut'}")
    if not all(verdicts.values()):
        log("FAIL a chain walk missed the cut")
        return 1
    log(f"PASS all three chain walks stop at {cut['flop']} on chain {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
