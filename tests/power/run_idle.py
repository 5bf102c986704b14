#!/usr/bin/env python3
"""Idle activity of a final netlist"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "common"))
from gate_cells import write_cell_models  # noqa: E402


def log(message):
    print(f"run_idle: {message}", flush=True)


def read_vcd(path, start_ns, end_ns):
    """Toggle count and time at 1 of every bit of the dump, between START_NS and END_NS."""
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    names = {}
    scope = []
    unit = 1.0
    values, since, toggles, high = {}, {}, {}, {}
    time = 0.0

    def change(code, value):
        old = values.get(code)
        if old is not None and old != value:
            if old == "1":
                high[code] += time - since[code]
            elif old not in "01":
                high[code] += (time - since[code]) / 2
            if old in "01" and value in "01":
                toggles[code] += 1
        values[code] = value
        since[code] = time

    with open(path) as dump:
        for line in dump:
            if line.startswith("$timescale"):
                text = line if "$end" in line else line + next(dump)
                number, base = re.search(r"(\d+)\s*(\w+)", text.replace("$timescale", "")).groups()
                unit = int(number) * scale[base]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4]
                rest = fields[5] if fields[5] != "$end" else ""
                if len(scope) == 1 or scope[1:] == []:
                    pass
                names.setdefault(code, []).append((name.lstrip("\\"), width, rest, len(scope)))
            elif line.startswith("$enddefinitions"):
                break
        for code in names:
            toggles[code] = [0] * names[code][0][1] if names[code][0][1] > 1 else 0
            high[code] = [0.0] * names[code][0][1] if names[code][0][1] > 1 else 0.0
        # vectors are split into bits under their own codes
        vectors = {code: entries[0][1] for code, entries in names.items() if entries[0][1] > 1}
        for code, width in vectors.items():
            for bit in range(width):
                toggles[(code, bit)] = 0
                high[(code, bit)] = 0.0
        for line in dump:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:]) * unit - start_ns
            elif head in "01xzXZ":
                change(line[1:], head.lower())
            elif head in "bB":
                bits, code = line[1:].split()
                width = vectors.get(code)
                if width is None:
                    change(code, bits[-1].lower())
                    continue
                bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0]).lower()
                for bit in range(width):
                    change((code, bit), bits[width - 1 - bit])
    time = end_ns - start_ns
    for code in list(values):
        change(code, "end")
    return names, vectors, toggles, high


def main():
    parser = argparse.ArgumentParser(description="Simulate a final netlist idle and write each net's activity.")
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--window-cycles", type=int, default=2000)
    parser.add_argument("--period-ns", type=float, default=1.176)
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # write the file list: kit cells, the SRAM models, netlists and the bench
    design = json.load(open(os.path.join(ROOT, "design.json")))
    cells = write_cell_models(os.path.join(args.work, "cells"))
    macros = [os.path.join(ROOT, "rtl/models", f"{name}.v") for name in design["macros"] if name != "pmsc_slice"]
    netlists = [os.path.abspath(path) for path in args.netlist]
    bench = os.path.join(HERE, f"idle_{args.level}.sv")
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as output:
        output.write("\n".join(cells + macros + netlists + [bench]) + "\n")

    # run the simulator
    vcd = os.path.join(args.work, "idle.vcd")
    run = command.format(files=files, top=f"idle_{args.level}") + f" +vcd={vcd} +window_cycles={args.window_cycles}"
    log(f"simulating ({run})")
    window = None
    passed = False
    with open(os.path.join(args.work, "idle.log"), "w") as log_file:
        process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=args.work)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("idle:") or "error" in line.lower():
                print(line, end="", flush=True)
            match = re.match(r"idle: window ([\d.]+) ns to ([\d.]+) ns", line)
            if match:
                window = float(match.group(1)), float(match.group(2))
            passed |= line.strip() == "idle: PASS"
        status = process.wait()
    if status != 0 or not passed or window is None:
        log(f"FAIL simulator exit {status}, window {window}, pass line {'seen' if passed else 'missing'}")
        return 1

    # count each net's transitions in the window
    log(f"reading {vcd}")
    names, vectors, toggles, high = read_vcd(vcd, *window)
    seconds = (window[1] - window[0]) * 1e-9
    rows = 0
    with open(os.path.join(args.work, "activity.tsv"), "w") as table:
        table.write(f"# window_ns {window[0]:.3f} {window[1]:.3f}\n")
        table.write("net\ttoggles\tdensity_per_s\tduty\n")
        for code, entries in names.items():
            for name, width, rest, depth in entries:
                # only the netlist's own scope, one below the bench
                if depth != 2:
                    continue
                if width == 1 and code not in vectors:
                    bits = [(name, code)]
                else:
                    low = int(re.search(r"\[(\d+):(\d+)\]", rest).group(2)) if rest else 0
                    high_index = int(re.search(r"\[(\d+):", rest).group(1)) if rest else width - 1
                    step = 1 if high_index >= low else -1
                    bits = [(f"{name}[{low + step * bit}]", (code, bit)) for bit in range(width)]
                for bit_name, key in bits:
                    duty = high[key] / (window[1] - window[0])
                    table.write(f"{bit_name}\t{toggles[key]}\t{toggles[key] / seconds:.6g}\t{duty:.6g}\n")
                    rows += 1
    log(f"{rows} nets written to {os.path.join(args.work, 'activity.tsv')}")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
