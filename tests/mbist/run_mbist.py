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
from clock_gates import read_gates, tie_pin_low  # noqa: E402
from gate_cells import own_models, write_cell_models  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
STUCK_BIT = 7

# macro instances of each level: name, path below the level, address bits, data bits
WAYS = [(f"way {way}", ["u_cache", f"g_way[{way}]", "u_way", "u_macro"], 8, 32) for way in range(4)]
TOP_MACROS = [(f"slice {index} {name}", [f"u_slice{index}"] + path, address, data)
              for index in range(4) for name, path, address, data in WAYS]
TOP_MACROS += [("mode table", ["u_mode_table", "u_table", "u_macro"], 6, 256),
               ("staging 0", ["u_staging", "g_macro[0]", "u_stage", "u_macro"], 8, 128),
               ("staging 1", ["u_staging", "g_macro[1]", "u_stage", "u_macro"], 8, 128)]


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


def macro_path(path, rtl):
    """Give the hierarchical name of a macro, with the netlist's flattened names escaped."""
    if rtl:
        return "dut." + ".".join(path)
    parts = path[:]
    blocks = [parts.pop(0)] if parts[0].startswith("u_slice") else []
    return "dut." + "".join(block + "." for block in blocks) + "\\" + ".".join(parts) + " "


def gate_off(netlists, top, path, work):
    """Write a copy of the level's own netlist in which the macro's clock gate has ENA tied low."""
    macro = ".".join(path)
    gates = [gate for gate in read_gates(netlists, top)
             if len(gate["hierarchy"]) == 1 and [macro] in [entry["hierarchy"] for entry in gate["macros"]]]
    if len(gates) != 1:
        raise RuntimeError(f"{len(gates)} clock gates of {top} drive {macro}")
    name = gates[0]["hierarchy"][0]
    copy = tie_pin_low(netlists[0], name, os.path.join(work, "gate_off_" + os.path.basename(netlists[0])), "ENA")
    return name, copy


def write_macro_checks(work, macros, rtl):
    """Write the task that compares every macro word with the address-derived pattern."""
    lines = [f"localparam int MACROS = {len(macros)};", "",
             "task automatic check_pattern(output int bad_words, output int words);",
             "  logic [255:0] expected;",
             "  bad_words = 0;",
             "  words = 0;"]
    for name, path, address_bits, data_bits in macros:
        lines += [f"  // {name}",
                  f"  for (int a = 0; a < {1 << address_bits}; a++) begin",
                  f"    expected = pattern_word(a, {address_bits});",
                  f"    if ({macro_path(path, rtl)}.mem[a] !== expected[{data_bits - 1}:0]) begin",
                  "      if (bad_words < 10) begin",
                  f"        $display(\"mbist: {name} word %0d is %h, expected %h\", a, "
                  f"{macro_path(path, rtl)}.mem[a], expected[{data_bits - 1}:0]);",
                  "      end",
                  "      bad_words++;",
                  "    end",
                  "    words++;",
                  "  end"]
    lines.append("endtask")
    with open(os.path.join(work, "mbist_macros.svh"), "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run March C- and the pattern load on every macro of a level.")
    parser.add_argument("--level", choices=["top", "slice"], default="top")
    parser.add_argument("--netlist", action="append", default=[], help="the level's own netlist, then the slice's")
    parser.add_argument("--rtl", action="store_true", help="run the RTL instead of netlists")
    parser.add_argument("--stuck", help="SLICE,WAY: a way whose read bit 7 is stuck at 1 (WAY alone for the slice)")
    parser.add_argument("--leak", help="a macro, by its name in the status table, that writes in test mode; "
                        "the run must then fail")
    parser.add_argument("--gate-off", help="a macro of the level's own netlist, by its name in the status table, "
                        "whose clock gate has its enable tied low in a copy; March C- must then fail it")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    top = args.level == "top"
    macros = TOP_MACROS if top else WAYS

    # choose the design files
    package = os.path.join(ROOT, "rtl/pmsc_pkg.sv")
    if args.rtl:
        design = [package] + sorted(set(glob.glob(os.path.join(ROOT, "rtl/*.sv"))) - {package})
        models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.v")))
        log(f"design: RTL of pmsc_{args.level}")
    else:
        cells = write_cell_models(os.path.join(work, "cells"))
        design = cells + [package] + [os.path.abspath(path) for path in args.netlist]
        models = own_models(ROOT, cells)
        log(f"design: {', '.join(args.netlist)}")

    # set up the case
    expected = 1 if top else 0
    case = []
    if args.stuck:
        numbers = [int(value) for value in args.stuck.split(",")]
        name = f"slice {numbers[0]} way {numbers[1]}" if top else f"way {numbers[0]}"
        path = next(path for macro, path, _, _ in macros if macro == name)
        models = [stuck_model(work) if model.endswith("fakeram7_256x32.v") else model for model in models]
        bit = 2 + 4 * numbers[0] + numbers[1] if top else numbers[0]
        expected |= 1 << bit
        case.append(f"initial {macro_path(path, args.rtl)}.stuck = 1'b1;")
        log(f"bit {STUCK_BIT} of {name} is stuck at 1, so {'MBIST_STATUS' if top else 'mbist_fail'} "
            f"bit {bit} must be set")
    if args.leak:
        path = next((path for macro, path, _, _ in macros if macro == args.leak), None)
        if path is None:
            log(f"FAIL no macro named {args.leak}")
            return 1
        reference = macro_path(path, args.rtl)
        case += ["initial begin",
                 "  wait (test_mode === 1'b1);",
                 f"  force {reference}.ce_in = 1'b1;",
                 f"  force {reference}.we_in = 1'b1;",
                 "end"]
        log(f"{args.leak} writes in test mode, so the pattern check must fail")
    if args.gate_off:
        found = [(index, path) for index, (macro, path, _, _) in enumerate(macros) if macro == args.gate_off]
        if args.rtl or not found or found[0][1][0].startswith("u_slice"):
            log(f"FAIL {args.gate_off} is no macro of the level's own netlist")
            return 1
        gated_bit, path = found[0][0] + (2 if top else 0), found[0][1]
        netlists = [os.path.abspath(netlist) for netlist in args.netlist]
        try:
            gate, netlists[0] = gate_off(netlists, f"pmsc_{args.level}", path, work)
        except RuntimeError as error:
            log(f"FAIL {error}")
            return 1
        design = cells + [package] + netlists
        log(f"{netlists[0]} has ENA of {gate} tied low, so March C- must fail {args.gate_off}")
    if top:
        case.insert(0, f"localparam logic [20:0] EXPECTED_STATUS = 21'h{expected:06x};")
    else:
        case.insert(0, f"localparam logic [3:0] EXPECTED_FAIL = 4'b{expected:04b};")
    with open(os.path.join(work, "mbist_case.svh"), "w") as output:
        output.write("\n".join(case) + "\n")
    write_macro_checks(work, macros, args.rtl)

    bench = "tb_mbist" if top else "tb_mbist_slice"
    files = os.path.join(work, "files.f")
    with open(files, "w") as output:
        output.write(f"+incdir+{work}\n+incdir+{os.path.join(ROOT, 'tests/common')}\n")
        output.write("\n".join(design + models + [os.path.join(HERE, bench + ".sv")]) + "\n")

    # run the simulator
    run = command.format(files=files, top=bench)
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
    lines = open(log_path).read().splitlines()
    passed = status == 0 and any(line.startswith("mbist: PASS") for line in lines)
    log(f"log in {log_path}")

    if args.leak:
        lost = any(re.match(r"mbist: pattern in \d+ words of \d+ macros, [1-9]\d* differ", line) for line in lines)
        if passed or not lost:
            log("FAIL the pattern check did not see the writes in test mode")
            return 1
        log(f"the pattern check failed on {args.leak}, as it must")
        return 0
    if args.gate_off:
        # The bench reports each fail bit that differs from a good run's, and "no done" on a time-out.
        if top:
            pattern = r"mbist: fail bit (\d+) \(.*\) is [1xz], expected 0"
        else:
            pattern = r"mbist: fail bit of way (\d+) is [1xz], expected 0"
        failed = {int(match.group(1)) for match in (re.search(pattern, line) for line in lines) if match}
        timed_out = any("mbist: no done after" in line for line in lines)
        if passed or not (gated_bit in failed or timed_out) or failed - {gated_bit}:
            log(f"FAIL March C- did not fail {args.gate_off} alone (fail bits {sorted(failed) or 'none'}, "
                f"{'no done' if timed_out else 'done'})")
            return 1
        log(f"March C- failed {args.gate_off} and no other macro with its clock gate held off, as it must")
        return 0
    if passed and args.stuck:
        log(f"March C- failed {name} and no other macro, as it must")
    log("PASS" if passed else f"FAIL (exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
