#!/usr/bin/env python3
# Flat timing runs

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RESULT = re.compile(r"^flat_timing: RESULT (\w+) (\S+)")
ERROR = re.compile(r"^flat_timing: ERROR (.*)")
CLOCK = re.compile(r"^flat_timing: CLOCK (\S+) (\S+) (\S+)")
PATH_COUNT = 5


def log(message):
    print(f"flat_timing: {message}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Time pmsc_top flat with its slices, one session per mode and corner.")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="constraint file, with {mode} for the mode")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="Liberty files of a corner, parted by spaces")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF, with {corner} where each corner has its own")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="SPEF, with {corner} where each corner has its own")
    parser.add_argument("--slices", nargs="+", required=True)
    parser.add_argument("--slice-macros", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--extra", default="", help="constraint file read after the mode's")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def run_session(args, libraries, mode, corner):
    name = f"{mode}_{corner}"
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_SDC=args.sdc.format(mode=mode),
                       FLAT_LIBS=libraries.get(corner, ""),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef.format(corner=corner),
                       FLAT_SLICE_NETLIST=args.slice_netlist, FLAT_SLICE_SPEF=args.slice_spef.format(corner=corner),
                       FLAT_SLICES=" ".join(args.slices), FLAT_SLICE_MACROS=" ".join(args.slice_macros),
                       FLAT_EXTRA=args.extra,
                       FLAT_REPORT=os.path.join(args.out, f"{name}.rpt"),
                       FLAT_PATHS=os.path.join(args.out, f"{name}_setup.json"))
    log_path = os.path.join(args.out, f"{name}.log")
    if os.path.exists(environment["FLAT_PATHS"]):
        os.remove(environment["FLAT_PATHS"])
    log(f"{name}: started")
    start = time.time()
    with open(log_path, "w") as output:
        status = subprocess.run(shlex.split(args.tool) + [args.script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    results = {}
    errors = []
    edges = {}
    for line in open(log_path, errors="replace"):
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = float(match.group(2))
        match = CLOCK.match(line)
        if match:
            edges[match.group(1)] = {"rise": float(match.group(2)), "fall": float(match.group(3))}
        match = ERROR.match(line)
        if match:
            errors.append(match.group(1))
    if status != 0 and not errors:
        tail = [line.strip() for line in open(log_path, errors="replace")][-3:]
        errors.append(f"exit status {status}: {' | '.join(tail)}")
    log(f"{name}: finished in {time.time() - start:.0f} s, log {log_path}")
    return name, results, errors, edges


def picoseconds(seconds):
    return seconds * 1e12


def clock_arrival(check, side, edges):
    points = check.get(f"{side}_clock_path")
    clock = check.get(f"{side}_clock")
    edge = check.get(f"{side}_clock_edge")
    if not points or clock not in edges or edge not in edges[clock]:
        return None
    return picoseconds(points[-1]["arrival"] - edges[clock][edge])


def path_rows(path_file, edges):
    with open(path_file) as source:
        checks = json.load(source)["checks"]
    checks.sort(key=lambda check: check["slack"])
    rows = []
    for rank, check in enumerate(checks[:PATH_COUNT], 1):
        launch = clock_arrival(check, "source", edges)
        capture = clock_arrival(check, "target", edges)
        arrival = picoseconds(check["data_arrival_time"])
        if launch is not None:
            source_edge = edges[check["source_clock"]][check["source_clock_edge"]]
            data = arrival - launch - picoseconds(source_edge)
        else:
            data = arrival - picoseconds(check["source_path"][0]["arrival"])
        figures = [picoseconds(check["slack"]), data, launch, capture, picoseconds(check.get("crpr", 0.0))]
        cells = " ".join("-".rjust(8) if value is None else f"{value:8.1f}" for value in figures)
        rows.append(f"{rank:>4} {cells}  {check['path_group']:<12} {check['startpoint']}  {check['endpoint']}")
    return rows


def write_path_table(args, runs):
    # The table only reports: the verdict rests on the session results alone.
    lines = [f"Worst setup paths of the flat timing, one per end point, {PATH_COUNT} a session", "",
             "Launch and capture are the clock arrivals at the start and end clock pins (for an input, at its",
             "delay's reference pin), taken from the clock edge. Data runs from the launch clock pin, or from",
             "the input's own arrival, to the end point. All figures are in ps. The timer writes the path file",
             "with four significant digits, so a figure above 1,000 ps is good to about 1 ps.", ""]
    header = f"{'rank':>4} {'slack':>8} {'data':>8} {'launch':>8} {'capture':>8} {'crpr':>8}  {'group':<12} start  end"
    for name, _, _, edges in runs:
        path_file = os.path.join(args.out, f"{name}_setup.json")
        lines += [name, header]
        try:
            lines += path_rows(path_file, edges)
        except (OSError, ValueError, KeyError, IndexError, TypeError) as problem:
            lines.append(f"     no paths read from {path_file}: {problem!r}")
        lines.append("")
    table = os.path.join(args.out, "setup_paths.txt")
    with open(table, "w") as output:
        output.write("\n".join(lines))
    log(f"worst setup paths written to {table}")


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    libraries = {}
    for item in args.libs:
        corner, _, files = item.partition("=")
        libraries[corner] = files
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(args, libraries, *session), sessions))

    # judge each session
    rows = []
    pending = []
    failed = 0
    checks = [("setup", "setup_ps", lambda value: value >= 0.0, "0 ps", "at least"),
              ("hold", "hold_ps", lambda value: value >= 0.0, "0 ps", "at least"),
              ("skew", "skew_ps", lambda value: value <= args.skew_limit, f"{args.skew_limit:g} ps", "at most")]
    write_path_table(args, runs)

    for name, results, errors, _ in runs:
        for label, key, passes, limit, sense in checks:
            figure = f"{results[key]:.1f} ps" if key in results else "not measured"
            verdict = "PASS" if key in results and passes(results[key]) and not errors else "FAIL"
            if verdict == "FAIL" and not errors:
                pending.append(f"flat_{label}_{name} {figure} against {limit}")
            failed += verdict == "FAIL"
            rows.append(f"{name:<14} {label:<6} {figure:>14}   {sense + ' ' + limit:<16} {verdict}")
        for error in errors:
            rows.append(f"{name:<14} error  {error}")
        if errors:
            pending.append(f"flat_timing_{name} incomplete, {errors[0]}")

    # write the summary and the lines for the pending list
    summary = ["Flat timing of pmsc_top with its slices", "",
               f"{'session':<14} {'check':<6} {'figure':>14}   limit", *rows, ""]
    if pending:
        summary += ["Missed targets, one line each in the form of signoff/pending:", *pending, ""]
    summary.append(f"flat timing: {'FAIL' if failed else 'PASS'}, {failed} of {len(runs) * len(checks)} checks failed")
    text = "\n".join(summary) + "\n"
    print(text, end="")
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write(text)
    with open(os.path.join(args.out, "pending.txt"), "w") as output:
        output.write("".join(line + "\n" for line in pending))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
