#!/usr/bin/env python3
# One signal wire moved by one track

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="layout as DEF")
parser.add_argument("--layer", required=True, help="metal layer of the wire, one with horizontal tracks")
parser.add_argument("--out", required=True, help="DEF with the wire moved")
args = parser.parse_args()

with open(args.def_file) as stream:
    lines = stream.readlines()

# track step of the layer's horizontal tracks
step = None
for line in lines:
    match = re.match(r"TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
    if match and match.group(2) == args.layer:
        step = int(match.group(1))
        break
if step is None:
    sys.exit(f"fingerprint_move_wire: no horizontal tracks on {args.layer}")

# Take the first horizontal segment of a signal net with no via on its line, so that the
# vias at its ends stay where they are and only the metal of the segment moves.
segment = re.compile(r"^(\s+(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) )(-?\d+)( \) \( -?\d+ \* \))\s*;?\s*$")
in_nets, signal, net, found = False, False, None, None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1]
        signal = "+ USE SIGNAL" in line
    elif in_nets and signal:
        match = segment.match(line)
        if match and match.group(2) == args.layer:
            found = index
            break
if found is None:
    sys.exit(f"fingerprint_move_wire: no lone horizontal {args.layer} segment in a signal net")

match = segment.match(lines[found])
y = int(match.group(4))
ending = " ;\n" if lines[found].rstrip().endswith(";") else "\n"
lines[found] = f"{match.group(1)}{y + step}{match.group(5)}{ending}"
print(f"fingerprint_move_wire: moved the {args.layer} segment of {net} at x {match.group(3)} from y {y} to {y + step}")

with open(args.out, "w") as stream:
    stream.writelines(lines)
