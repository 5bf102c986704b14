#!/usr/bin/env python3
# Unknown-output check after reset

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from clock_gates import output_pin, read_gates, reference  # noqa: E402
from gate_cells import own_models, write_cell_models  # noqa: E402
from patched_rtl import patched_rtl  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# clk cycles from the release of rst_n to the first look at the gates, past the reset synchronizers
GATE_SETTLE_CYCLES = 64

# gated registers found unknown only with the gates as built, by sample
LOST = {"reset": 0, "end": 0}


def log(message):
    print(f"xcheck: {message}", flush=True)


def write_gate_probes(gates, work):
    """Write the probes of every gate's GCLK and of every register behind a gate, and their report task."""
    registers = [(index, register) for index, gate in enumerate(gates) for register in gate["registers"]]
    lines = [f"localparam int GATES = {len(gates)};",
             f"localparam int GATED_REGISTERS = {max(len(registers), 1)};",
             f"localparam int GATE_SETTLE_CYCLES = {GATE_SETTLE_CYCLES};",
             "wire [GATES-1:0] gate_clock;",
             "wire [GATED_REGISTERS-1:0] gated_register;",
             "int gate_unknown [GATES];"]
    if not registers:
        lines.append("assign gated_register = '0;")
    for index, gate in enumerate(gates):
        lines.append(f"assign gate_clock[{index}] = {reference(gate['hierarchy'], 'GCLK')};")
    for number, (_, register) in enumerate(registers):
        lines.append(f"assign gated_register[{number}] = "
                     f"{reference(register['hierarchy'], output_pin(register['cell']))};")

    # Force every gate open in the reference run, which shows what the registers hold without gating.
    lines += ["`ifdef XCHECK_OPEN", "initial begin"]
    lines += [f"  force {reference(gate['hierarchy'], 'GCLK')} = {reference(gate['hierarchy'], 'CLK')};"
              for gate in gates]
    lines += ["end", "`endif", ""]

    # count the cycles with an unknown gated clock while clk is high
    lines += ["always @(posedge clk) begin",
              "  #0.1;",
              "  if (checking) begin",
              "    for (int i = 0; i < GATES; i++) begin",
              "      if ($isunknown(gate_clock[i])) gate_unknown[i]++;",
              "    end",
              "  end",
              "end", "",
              "task automatic report_gates(string when);",
              "  int unknown = 0;",
              "  for (int i = 0; i < GATED_REGISTERS; i++) begin",
              "    if ($isunknown(gated_register[i])) begin",
              "      unknown++;",
              "      $display(\"xreg: %s %0d\", when, i);",
              "    end",
              "  end",
              "  for (int i = 0; i < GATES; i++) begin",
              "    if (gate_unknown[i] != 0) $display(\"xgate: %s %0d %0d\", when, i, gate_unknown[i]);",
              "  end",
              f"  $display(\"xcheck: %s: %0d of {len(registers)} gated registers unknown\", when, unknown);",
              "endtask"]
    with open(os.path.join(work, "xcheck_gates.svh"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return registers


def simulate(command, files, work, name, defines):
    """Run the bench; return the exit status and the log's lines."""
    run = command.format(files=files, top="tb_xcheck") + "".join(f" +define+{define}" for define in defines)
    log(f"simulating {name} ({run})")
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("xcheck:") or "error" in line.lower():
                print(f"  {name}: {line}", end="", flush=True)
        status = process.wait()
    log(f"log in {log_path}")
    return status, open(log_path).read().splitlines()


def unknown_registers(lines, when):
    return {int(match.group(1)) for match in (re.match(rf"xreg: {when} (\d+)$", line) for line in lines) if match}


def hold_closed(gate, work):
    """Hold GATE's enable off through reset and for half the settling time after, as if it lacked the reset term."""
    enable = reference(gate["hierarchy"], "ENA")
    lines = ["", "initial begin",
             f"  force {enable} = 1'b0;",
             "  wait (checking);",
             "  repeat (GATE_SETTLE_CYCLES / 2) @(posedge clk);",
             f"  release {enable};",
             "end"]
    with open(os.path.join(work, "xcheck_gates.svh"), "a") as output:
        output.write("\n".join(lines) + "\n")
    log(f"the enable of {'/'.join(gate['hierarchy'])} is held off until {GATE_SETTLE_CYCLES // 2} clk cycles "
        "after reset, so its registers miss their reset")


def check_gates(args, command, work):
    """Run the netlists with every gate open, then as built, and compare the gated registers."""
    netlists = [os.path.abspath(path) for path in args.netlist]
    gates = read_gates(netlists, "pmsc_top")
    registers = write_gate_probes(gates, work)
    log(f"{len(gates)} clock gates, {len(registers)} registers behind them")
    failures = 0
    idle = [gate for gate in gates if not gate["registers"] and not gate["macros"]]
    for gate in idle:
        log(f"FAIL gate {'/'.join(gate['hierarchy'])} clocks no register and no macro")
    failures += len(idle)

    cells = write_cell_models(os.path.join(work, "cells"))
    package = os.path.join(ROOT, "rtl/pmsc_pkg.sv")

    def file_list(name, design):
        path = os.path.join(work, f"{name}.f")
        with open(path, "w") as output:
            output.write(f"+incdir+{os.path.join(ROOT, 'tests/common')}\n+incdir+{work}\n")
            output.write("\n".join(cells + [package] + design + own_models(ROOT, cells)
                                   + [os.path.join(HERE, "tb_xcheck.sv")]) + "\n")
        return path

    # reference run with every gate forced open
    status, lines = simulate(command, file_list("open", netlists), work, "open", ["XCHECK_GATES", "XCHECK_OPEN"])
    if not any(line.startswith("xcheck: end:") for line in lines):
        log(f"FAIL the run with open gates did not finish (exit {status})")
        return 1
    reference_unknown = {when: unknown_registers(lines, when) for when in ("reset", "end")}

    # hold the enable of the gate with the most reset registers off through reset
    if args.without_reset:
        known = {}
        for number, (index, _) in enumerate(registers):
            if number not in reference_unknown["reset"]:
                known[index] = known.get(index, 0) + 1
        chosen = max(range(len(gates)), key=lambda index: known.get(index, 0), default=None)
        if chosen is None or not known.get(chosen):
            log("FAIL no gate has registers that reset with the gates open")
            return 1
        hold_closed(gates[chosen], work)

    # the netlists as built
    status, lines = simulate(command, file_list("gated", netlists), work, "gated", ["XCHECK_GATES"])
    if not any(line.startswith("xcheck: end:") for line in lines):
        log(f"FAIL the gated run did not finish (exit {status})")
        return 1
    for when in ("reset", "end"):
        lost = sorted(unknown_registers(lines, when) - reference_unknown[when])
        for number in lost[:10]:
            index, register = registers[number]
            log(f"after {when}: {'/'.join(register['hierarchy'])} behind {'/'.join(gates[index]['hierarchy'])} "
                f"is unknown, but known with the gates open")
        LOST[when] = len(lost)
        if lost:
            log(f"FAIL after {when}: {len(lost)} gated registers unknown that reset with the gates open")
            failures += 1
    clocks = [re.match(r"xgate: end (\d+) (\d+)$", line) for line in lines]
    for match in [match for match in clocks if match]:
        log(f"FAIL GCLK of {'/'.join(gates[int(match.group(1))]['hierarchy'])} unknown "
            f"in {match.group(2)} clk cycles after reset")
        failures += 1
    bench_passed = status == 0 and any(line.startswith("xcheck: PASS") for line in lines)
    if not bench_passed:
        log(f"FAIL the bench's own check of the control outputs (exit {status})")
        failures += 1
    log(f"{len(reference_unknown['reset'])} gated registers hold no reset value with the gates open either")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Run the top's RTL from unknown state and watch its control outputs.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL; the run must then fail")
    parser.add_argument("--netlist", action="append", default=[],
                        help="run the top's netlist, then the slice's, and check every clock gate")
    parser.add_argument("--without-reset", action="store_true",
                        help="take the reset term out of one gate's enable in a copy; the run must then fail")
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # the gated netlists against the same netlists with every gate open
    if args.netlist:
        failed = check_gates(args, command, work)
        if args.without_reset:
            if not failed or not LOST["reset"]:
                log("FAIL the gate without reset left no register unknown")
                return 1
            log("the gate without reset failed, as it must")
            return 0
        log("FAIL" if failed else "PASS")
        return failed

    # take the RTL as it is, or a patched copy
    rtl = patched_rtl(os.path.join(ROOT, "rtl"), work, args.patch, log)

    # list the package first
    sources = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    package = os.path.join(rtl, "pmsc_pkg.sv")
    sources.remove(package)
    files = os.path.join(work, "files.f")
    with open(files, "w") as output:
        output.write(f"+incdir+{os.path.join(ROOT, 'tests/common')}\n")
        output.write("\n".join([package] + sources + sorted(glob.glob(os.path.join(rtl, "models/*.v")))
                               + [os.path.join(HERE, "tb_xcheck.sv")]) + "\n")

    # run the simulator
    run = command.format(files=files, top="tb_xcheck")
    log(f"simulating ({run})")
    log_path = os.path.join(work, "xcheck.log")
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(shlex.split(run), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("xcheck:") or "error" in line.lower():
                print(line, end="", flush=True)
        status = process.wait()
    passed = status == 0 and any(line.startswith("xcheck: PASS") for line in open(log_path))
    log(f"log in {log_path}")

    if args.patch:
        if passed:
            log("FAIL the patched RTL passed")
            return 1
        log("the patched RTL failed, as it must")
        return 0
    log("PASS" if passed else f"FAIL (exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
