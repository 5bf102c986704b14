#!/usr/bin/env python3
# Keep-out opening of an abstract
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract with obstructions over the whole outline")
parser.add_argument("--keepout", required=True, help="file with the line: keepout X0 Y0 X1 Y1")
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7", help="layers to open")
parser.add_argument("--out", required=True)
args = parser.parse_args()
layers = set(args.layers.split())


def fail(message):
    sys.exit(f"open_keepout: {message}")


def number(text):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        fail(f"{text} is off the {units} per micron grid")
    return int(value)


def micron(value):
    text = format(Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    band0, band1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, band0, hx0, band1))
    if hx1 < x1:
        pieces.append((hx1, band0, x1, band1))
    return pieces


# read the keep-out
try:
    with open(args.keepout) as source:
        lines = [line.split("#", 1)[0].split() for line in source]
        lines = [line for line in lines if line]
except OSError as error:
    fail(f"cannot read the keep-out: {error}")
if len(lines) != 1 or lines[0][0] != "keepout" or len(lines[0]) != 5:
    fail(f"{args.keepout} must hold one line 'keepout X0 Y0 X1 Y1'")

try:
    with open(args.lef) as source:
        text = source.read().splitlines()
except OSError as error:
    fail(f"cannot read the abstract: {error}")

units_match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", "\n".join(text), re.MULTILINE)
if units_match is None:
    fail(f"no DATABASE MICRONS in {args.lef}")
units = Decimal(units_match.group(1))
size_match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(text), re.MULTILINE)
if size_match is None:
    fail(f"no SIZE in {args.lef}")
width, height = number(size_match.group(1)), number(size_match.group(2))
square = tuple(number(value) for value in lines[0][1:])
if not (0 <= square[0] < square[2] <= width and 0 <= square[1] < square[3] <= height):
    fail(f"keep-out {' '.join(lines[0][1:])} is not inside the outline {micron(width)} x {micron(height)}")

# cut the square out of every obstruction on the opened layers
written = []
in_obs = False
layer = None
opened = set()
for line in text:
    words = line.split()
    if not in_obs:
        written.append(line)
        in_obs = words == ["OBS"]
        continue
    if words == ["END"]:
        in_obs = False
        written.append(line)
        continue
    if words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
        layer = words[1]
        written.append(line)
        continue
    if words[:1] != ["RECT"] or len(words) != 6 or words[-1] != ";":
        fail(f"unexpected line in OBS: {line.strip()}")
    if layer not in layers:
        written.append(line)
        continue
    indent = line[:len(line) - len(line.lstrip())]
    rect = tuple(number(value) for value in words[1:5])
    for piece in subtract(rect, square):
        written.append(f"{indent}RECT  {' '.join(micron(value) for value in piece)} ;")
    opened.add(layer)

missing = sorted(layers - opened)
if missing:
    fail(f"no obstruction to open on {' '.join(missing)}")
with open(args.out, "w") as target:
    target.write("\n".join(written) + "\n")
print(f"open_keepout: opened {' '.join(lines[0][1:])} on {' '.join(sorted(opened))}, wrote {args.out}")
