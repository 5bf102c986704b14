#!/usr/bin/env python3
# Slice netlist with one inverted output
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="stat_illegal")
parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Turn the output buffer of the port into an inverter. Buffer and inverter both have pins A
# and Y, so the rest of the netlist stays as it is.
pattern = re.compile(rf"^(\s*)(BUF\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\({re.escape(args.port)}\)\);)",
                     re.MULTILINE)
match = pattern.search(text)
if match is None:
    sys.exit(f"slice_inverted_output: no buffer drives {args.port} in {args.netlist}")
text = text[:match.start(2)] + args.inverter + text[match.end(2):]

with open(args.output, "w") as copy:
    copy.write(text)
print(f"slice_inverted_output: {match.group(2)} on {args.port} is now {args.inverter}, wrote {args.output}")
