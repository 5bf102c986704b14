#!/usr/bin/env python3
# Move hold during sweeps, on the locked bench

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from patched_rtl import patched_rtl  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECKER = "sweep_move_check"
PERIOD = "+period_ns=1.176"

# name, plusargs
RUNS = [
    ("workload", "+test=workload"),
    ("sweep", "+test=sweep"),
    ("random-1", "+test=random +seed=1"),
]


def log(message):
    print(f"sweep-moves: {message}", flush=True)


def write_files(rtl, work):
    """List the macro models, the design, the locked bench and the checker."""
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    models = [f"models/{macro}.v" for macro in design["macros"] if macro != "pmsc_slice"]
    models.append("models/ICGx1_ASAP7_75t_R.v")
    files = [os.path.join(rtl, model) for model in models]
    files += [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files.append(os.path.join(HERE, CHECKER + ".sv"))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return None, missing
    path = os.path.join(work, "files.f")
    with open(path, "w") as output:
        output.write("\n".join(files) + "\n")
    return path, []


def judge(log_path, status):
    """Read one run's log and return its verdicts."""
    lines = open(log_path).read().splitlines()
    traffic = 0
    violations = 0
    for line in lines:
        match = re.match(r"sweep-check: summary: (\d+) windows judged, (\d+) with demand traffic", line)
        if match:
            traffic = int(match.group(2))
        match = re.match(r"sweep-check: summary: (\d+) moves in windows, (\d+) excused as in flight, (\d+) violations",
                         line)
        if match:
            violations = int(match.group(3))
    return {
        "bench": "BENCH PASS" in lines,
        "check": "SWEEP CHECK PASS" in lines,
        "check_failed": any(line.startswith("SWEEP CHECK FAIL") for line in lines),
        "traffic": traffic,
        "violations": violations,
        "findings": [line for line in lines if "VIOLATION" in line or line.startswith("sweep-check: FAIL")],
        "status": status,
        "summary": [line for line in lines if line.startswith("sweep-check: summary:")
                    or line.startswith("SWEEP CHECK")],
    }


def main():
    parser = argparse.ArgumentParser(description="Check that no threshold move starts in a slice while a sweep holds it.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL; the check must then fail")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each run")
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # take the RTL as it is, or a patched copy
    rtl = patched_rtl(os.path.join(ROOT, "rtl"), work, args.patch, log)

    files, missing = write_files(rtl, work)
    if not files:
        log(f"FAIL missing {', '.join(missing)}")
        return 1

    # The command takes one top, so the checker joins the bench as a second one.
    run = command.format(files=files, top=f"pmsc_tb --top {CHECKER}")
    log(f"simulating ({run})")

    # start the runs side by side
    started = time.time()
    processes = {}
    for name, plusargs in RUNS:
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        log_path = os.path.join(folder, "sim.log")
        log(f"run {name} ({plusargs}), log in {log_path}")
        output = open(log_path, "w")
        process = subprocess.Popen(shlex.split(run) + shlex.split(plusargs) + [PERIOD], stdout=output,
                                   stderr=subprocess.STDOUT, text=True, cwd=folder)
        processes[name] = (process, output, log_path)

    # wait for each run, within its time
    results = {}
    for name, (process, output, log_path) in processes.items():
        remaining = max(1, args.timeout - (time.time() - started))
        try:
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        output.close()
        results[name] = judge(log_path, status)
        seconds = time.time() - started
        ended = "time-out" if status is None else f"exit {status}"
        log(f"run {name} ended after {seconds:.0f} s ({ended})")
        for line in results[name]["findings"][:5]:
            log(f"  {name}: {line}")
        for line in results[name]["summary"]:
            log(f"  {name}: {line}")

    # an unpatched RTL must pass every run, with traffic in a judged window
    failed = []
    for name, result in results.items():
        problems = []
        if result["status"] != 0:
            problems.append("simulator did not exit cleanly" if result["status"] is not None else "time-out")
        if not result["bench"]:
            problems.append("no BENCH PASS")
        if not result["check"]:
            problems.append("checker did not pass")
        if result["traffic"] == 0:
            problems.append("no window with traffic judged")
        if problems:
            failed.append(name)
        if not args.patch:
            log(f"run {name}: {'PASS' if not problems else 'FAIL, ' + ', '.join(problems)}")

    # the patched RTL must fail the check on moves in a hold, in every run
    if args.patch:
        missed = []
        for name, result in results.items():
            caught = result["status"] == 0 and result["check_failed"] and result["violations"] > 0
            log(f"run {name}: bench {'passed' if result['bench'] else 'failed'}, "
                f"checker {'failed with ' + str(result['violations']) + ' violations' if caught else 'did not fail on moves'}")
            if not caught:
                missed.append(name)
        if missed:
            log(f"FAIL the patched RTL was not caught in {len(missed)} of {len(results)} runs: {', '.join(missed)}")
            return 1
        log(f"the patched RTL failed the check in all {len(results)} runs, as it must")
        return 0

    if failed:
        log(f"FAIL, {len(failed)} of {len(results)} runs: {', '.join(failed)}")
        return 1
    log(f"PASS, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
