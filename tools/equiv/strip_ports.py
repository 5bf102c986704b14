#!/usr/bin/env python3
# Netlist copy for the equivalence check
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# take the ports out of the header of the first module
header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
if header is None:
    sys.exit(f"strip_ports: no module header in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
for port in args.ports:
    if port not in names:
        sys.exit(f"strip_ports: no port {port} in {args.netlist}")
kept = [name for name in names if name not in args.ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declare each removed output as a wire, so its drivers (chain buffers, tie cells) stay legal.
for port in args.ports:
    pattern = rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)"
    text, found = re.subn(pattern, r"\1wire\2", text, count=1, flags=re.MULTILINE)
    if found != 1:
        sys.exit(f"strip_ports: no output declaration of {port}")
    print(f"strip_ports: {port} is a wire now")

# drop physical cells without pins (taps, fill), which no library describes
text, pinless = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.MULTILINE)

with open(args.output, "w") as copy:
    copy.write(text)
print(f"strip_ports: {pinless} cells without pins removed, wrote {args.output}")
