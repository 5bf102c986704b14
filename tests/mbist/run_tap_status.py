#!/usr/bin/env python3
# TAP update and MBIST status simulation

import argparse
import glob
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gate_cells import own_models, write_cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = "tb_tap_status"

# name, plusargs
CASES = [
    ("update-fall", "+case=update_fall"),
    ("mode-cmd-no-run", "+case=mode_cmd_idle"),
    ("mode-cmd-in-run", "+case=mode_cmd"),
    ("fail-status-tck-stopped", "+case=fail_status"),
    ("trst-300-3ns", "+case=trst +trst_cycle=300 +trst_ns=3"),
    ("trst-900-13ns", "+case=trst +trst_cycle=900 +trst_ns=13"),
    ("trst-1500-23ns", "+case=trst +trst_cycle=1500 +trst_ns=23"),
    ("status-tck-200khz", "+case=slow_tck"),
]


def log(message):
    print(f"tap-sim: {message}", flush=True)


def run_case(command, name, plusargs, work, timeout):
    """Run one case in its own folder and return its verdict and log lines."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "sim.log")
    run = shlex.split(command) + shlex.split(plusargs)
    started = time.time()
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.run(run, stdout=log_file, stderr=subprocess.STDOUT, text=True, cwd=folder,
                                     timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = None
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("tap:") or "error" in line.lower() or "fatal" in line.lower():
            print(line, flush=True)
    seconds = time.time() - started
    if status is None:
        return False, f"time-out after {timeout} s"
    case = plusargs.split()[0].split("=")[1]
    passed = status == 0 and f"tap: {case} PASS, 0 errors" in lines
    return passed, f"exit {status}, {seconds:.0f} s, log in {log_path}"


def main():
    parser = argparse.ArgumentParser(description="Check the TAP's update edge and the MBIST status it reads.")
    parser.add_argument("--netlist", action="append", default=[], help="the top's netlist, then the slice's")
    parser.add_argument("--rtl", help="run the RTL in this folder instead of netlists")
    parser.add_argument("--case", action="append", default=[], help="run only this case (repeatable)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each case")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cases = [case for case in CASES if not args.case or case[0] in args.case]
    unknown = set(args.case) - {name for name, _ in CASES}
    if unknown or not cases:
        log(f"FAIL no case named {', '.join(sorted(unknown)) or 'at all'}")
        return 1

    # choose the design files
    if args.rtl:
        rtl = os.path.abspath(args.rtl)
        package = os.path.join(rtl, "pmsc_pkg.sv")
        design = [package] + sorted(set(glob.glob(os.path.join(rtl, "*.sv"))) - {package})
        models = sorted(glob.glob(os.path.join(rtl, "models", "*.v")))
        if not os.path.exists(package) or not models:
            log(f"FAIL no RTL in {rtl}")
            return 1
        log(f"design: RTL in {rtl}")
    else:
        if not args.netlist:
            log("FAIL give --rtl or the netlists")
            return 1
        missing = [path for path in args.netlist if not os.path.exists(path)]
        if missing:
            log(f"FAIL missing {', '.join(missing)}")
            return 1
        cells = write_cell_models(os.path.join(work, "cells"))
        design = cells + [os.path.join(ROOT, "rtl/pmsc_pkg.sv")] + [os.path.abspath(path) for path in args.netlist]
        models = own_models(ROOT, cells)
        log(f"design: {', '.join(args.netlist)}")

    files = os.path.join(work, "files.f")
    with open(files, "w") as output:
        output.write(f"+incdir+{os.path.join(ROOT, 'tests/common')}\n")
        output.write("\n".join(design + models + [os.path.join(HERE, BENCH + ".sv")]) + "\n")
    run = command.format(files=files, top=BENCH)
    log(f"simulating ({run})")

    # run each case on its own
    failed = []
    for name, plusargs in cases:
        log(f"case {name} ({plusargs})")
        passed, detail = run_case(run, name, plusargs, work, args.timeout)
        log(f"case {name} {'PASS' if passed else 'FAIL'} ({detail})")
        if not passed:
            failed.append(name)

    if failed:
        log(f"FAIL, {len(failed)} of {len(cases)} cases: {', '.join(failed)}")
        return 1
    log(f"PASS, {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
