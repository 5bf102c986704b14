#!/usr/bin/env python3
# Memory test simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gate_cells import write_cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
STUCK_BIT = 7


def log(message):
    print(f"mbist-sim: {message}", flush=True)


def stuck_model(work):
    """Write a way model whose read data bit holds 1 while the instance's stuck flag is set."""
    text = open(os.path.join(ROOT, "rtl/models/fakeram7_256x32.v")).read()
    text = text.replace("  reg [31:0] mem [0:255];", "  reg [31:0] mem [0:255];\n  reg        stuck = 1'b0;")
    text, count = re.subn(r"(\n(\s*)rd_out <= mem\[addr_in\];)",
                          rf"\1\n\2if (stuck) rd_out[{STUCK_BIT}] <= 1'b1;", text)
    if count != 1:
        raise RuntimeError("the way model has changed, so the stuck bit cannot be placed")
    path = os.path.join(work, "fakeram7_256x32_stuck.v")
    with open(path, "w") as output:
        output.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Run March C- on every macro through the TAP.")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then the slice's")
    parser.add_argument("--rtl", action="store_true", help="run the RTL instead of netlists")
    parser.add_argument("--stuck", help="SLICE,WAY: a way whose read bit 7 is stuck at 1")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # choose the design files
    package = os.path.join(ROOT, "rtl/pmsc_pkg.sv")
    if args.rtl:
        design = [package] + sorted(set(glob.glob(os.path.join(ROOT, "rtl/*.sv"))) - {package})
        log("design: RTL")
    else:
        design = write_cell_models(os.path.join(work, "cells")) + [package]
        design += [os.path.abspath(path) for path in args.netlist]
        log(f"design: {', '.join(args.netlist)}")
    models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.v")))

    # set up the case
    expected = 1
    case = []
    if args.stuck:
        slice_index, way = (int(value) for value in args.stuck.split(","))
        models = [stuck_model(work) if model.endswith("fakeram7_256x32.v") else model for model in models]
        if args.rtl:
            path = f"dut.u_slice{slice_index}.u_cache.g_way[{way}].u_way.u_macro"
        else:
            path = f"dut.u_slice{slice_index}.\\u_cache.g_way[{way}].u_way.u_macro "
        stuck_name = f"slice {slice_index} way {way}"
        expected |= 1 << (2 + 4 * slice_index + way)
        case.append(f"initial {path}.stuck = 1'b1;")
        log(f"bit {STUCK_BIT} of slice {slice_index} way {way} is stuck at 1, so MBIST_STATUS "
            f"bit {2 + 4 * slice_index + way} must be set")
    case.insert(0, f"localparam logic [20:0] EXPECTED_STATUS = 21'h{expected:06x};")
    with open(os.path.join(work, "mbist_case.svh"), "w") as output:
        output.write("\n".join(case) + "\n")

    files = os.path.join(work, "files.f")
    with open(files, "w") as output:
        output.write(f"+incdir+{work}\n+incdir+{os.path.join(ROOT, 'tests/common')}\n")
        output.write("\n".join(design + models + [os.path.join(HERE, "tb_mbist.sv")]) + "\n")

    # run the simulator
    run = command.format(files=files, top="tb_mbist")
    log(f"simulating ({run})")
    log_path = os.path.join(work, "mbist.log")
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("mbist:") or "error" in line.lower() or "fatal" in line.lower():
                print(line, end="", flush=True)
        status = process.wait()
    passed = status == 0 and any(line.startswith("mbist: PASS") for line in open(log_path))
    log(f"log in {log_path}")
    if passed and args.stuck:
        log(f"MBIST failed {stuck_name} and no other macro, as it must")
    log("PASS" if passed else f"FAIL (exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
