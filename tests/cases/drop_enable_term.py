#!/usr/bin/env python3
# Clock gate with one enable term dropped
import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="RTL folder to copy")
parser.add_argument("--out", required=True, help="folder of the changed copy")
parser.add_argument("--file", required=True, help="file of the gate, within the RTL folder")
parser.add_argument("--gate", required=True, help="instance name of the clock gate")
parser.add_argument("--term", required=True, help="term of the enable to drop")
args = parser.parse_args()


def split_terms(expression):
    terms, depth, start = [], 0, 0
    for index, char in enumerate(expression):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "|" and depth == 0:
            if "|" in (expression[index - 1:index], expression[index + 1:index + 2]):
                sys.exit(f"drop_enable_term: logical or in {expression!r}")
            terms.append(expression[start:index].strip())
            start = index + 1
    terms.append(expression[start:].strip())
    return terms


# copy the RTL
out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
shutil.copytree(args.rtl, out)
path = out / args.file
text = path.read_text()

# find the gate's enable
gate = re.search(rf"pmsc_clock_gate\s+{re.escape(args.gate)}\s*\((.*?)\);", text, re.DOTALL)
if gate is None:
    sys.exit(f"drop_enable_term: no clock gate {args.gate} in {args.file}")
enable = re.search(r"\.enable\s*\((.*?)\)\s*,?\s*\n", gate.group(1), re.DOTALL)
if enable is None:
    sys.exit(f"drop_enable_term: no enable connection on {args.gate}")
start = gate.start(1) + enable.start(1)
end = gate.start(1) + enable.end(1)
expression = enable.group(1).strip()

# follow a named enable to its assignment
if re.fullmatch(r"\w+", expression):
    assign = re.search(rf"assign\s+{expression}\s*=\s*(.*?);", text, re.DOTALL)
    if assign is None:
        sys.exit(f"drop_enable_term: {args.gate} takes {expression}, which has no assign")
    start, end = assign.start(1), assign.end(1)
    expression = assign.group(1).strip()

# drop the term
terms = split_terms(expression)
if args.term not in terms:
    sys.exit(f"drop_enable_term: {args.term!r} is no term of {expression!r}")
if len(terms) < 2:
    sys.exit(f"drop_enable_term: {expression!r} has a single term")
kept = " | ".join(term for term in terms if term != args.term)
path.write_text(text[:start] + kept + text[end:])
print(f"drop_enable_term: {args.gate} in {args.file}: enable {expression} is now {kept}, in {out}")
