#!/usr/bin/env python3
# Unknown-output check after reset

import argparse
import glob
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def log(message):
    print(f"xcheck: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the top's RTL from unknown state and watch its control outputs.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL; the run must then fail")
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        log("FAIL SIM_COMMAND is not set")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # take the RTL as it is, or a patched copy
    rtl = os.path.join(ROOT, "rtl")
    if args.patch:
        copy = os.path.join(work, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        log(f"applying {args.patch} to {copy}")
        subprocess.run(["patch", "-p1", "-s", "-d", work, "-i", os.path.abspath(args.patch)], check=True)
        rtl = copy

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
