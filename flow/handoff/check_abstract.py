#!/usr/bin/env python3
# Keep-out check of the top's abstract
import argparse
import sys
from decimal import Decimal, InvalidOperation

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--keepout", required=True, help="file with the line: keepout X0 Y0 X1 Y1")
parser.add_argument("--macro", default="pmsc_top")
parser.add_argument("--open", default="M1 M2 M3 M4 M5 M6 M7", help="layers open over the keep-out")
parser.add_argument("--closed", default="M8 M9", help="layers kept over the whole outline")
args = parser.parse_args()


class LefError(Exception):
    pass


def stop(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def tokens_of(text):
    words = []
    for line in text.splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def next(self):
        if self.at >= len(self.words):
            raise LefError("the file ends early")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                raise LefError(f"expected {word}, found {found}")


def rects_of(reader, units, shapes, port):
    """Read LAYER and RECT statements up to END into shapes[layer]."""
    layer = None
    while (word := reader.next()) != "END":
        body = reader.statement()
        if word == "LAYER" and len(body) == 1:
            layer = body[0]
        elif word == "RECT" and layer is not None:
            if len(body) == 6 and body[0] == "MASK":
                body = body[2:]
            if len(body) != 4:
                raise LefError(f"unparsed RECT {' '.join(body)}")
            x0, y0, x1, y1 = (grid(value, units) for value in body)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "CLASS" and port:
            pass
        else:
            raise LefError(f"unparsed statement {word} {' '.join(body)}".strip())


def grid(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"{text} is not a number")
    if value != value.to_integral_value():
        raise LefError(f"{text} is off the grid of {units} per micron")
    return int(value)


def read_lef(path, macro_name):
    with open(path) as source:
        reader = Reader(tokens_of(source.read()))
    units = None
    macro = None
    while (word := reader.next()) != "END" or reader.peek() != "LIBRARY":
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            while (word := reader.next()) != "END":
                body = reader.statement()
                if word == "DATABASE" and len(body) == 2 and body[0] == "MICRONS":
                    units = Decimal(body[1])
                else:
                    raise LefError(f"unparsed statement in UNITS: {word} {' '.join(body)}")
            reader.expect("UNITS")
        elif word == "MACRO":
            name = reader.next()
            if units is None:
                raise LefError("MACRO before UNITS")
            shapes = read_macro(reader, name, units)
            if name == macro_name:
                macro = shapes
        else:
            raise LefError(f"unparsed statement {word}")
    reader.next()
    if reader.peek() is not None:
        raise LefError(f"text after END LIBRARY: {reader.peek()}")
    if macro is None:
        raise LefError(f"no MACRO {macro_name}")
    return units, macro


def read_macro(reader, name, units):
    macro = {"size": None, "obs": {}, "pins": {}}
    while (word := reader.next()) != "END":
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            reader.statement()
        elif word == "ORIGIN":
            body = reader.statement()
            if len(body) != 2 or any(grid(value, units) for value in body):
                raise LefError(f"ORIGIN {' '.join(body)} is not at 0 0")
        elif word == "SIZE":
            body = reader.statement()
            if len(body) != 3 or body[1] != "BY":
                raise LefError(f"unparsed SIZE {' '.join(body)}")
            macro["size"] = (grid(body[0], units), grid(body[2], units))
        elif word == "PIN":
            pin = reader.next()
            while (word := reader.next()) != "END":
                if word == "PORT":
                    rects_of(reader, units, macro["pins"].setdefault(pin, {}), True)
                elif word in ("DIRECTION", "USE", "SHAPE") or word.startswith("ANTENNA"):
                    reader.statement()
                else:
                    raise LefError(f"unparsed statement in PIN {pin}: {word}")
            reader.expect(pin)
        elif word == "OBS":
            rects_of(reader, units, macro["obs"], False)
        else:
            raise LefError(f"unparsed statement in MACRO {name}: {word}")
    reader.expect(name)
    if macro["size"] is None:
        raise LefError(f"MACRO {name} has no SIZE")
    return macro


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


def uncovered(region, shapes):
    """Parts of the region that no shape covers, as disjoint rectangles."""
    for shape in sorted(shapes, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]), reverse=True):
        region = [piece for rect in region for piece in subtract(rect, shape)]
        if not region:
            break
    return region


def microns(value, power=1):
    return format((Decimal(value) / units ** power).normalize(), "f")


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


# read the keep-out and the abstract
try:
    with open(args.keepout) as source:
        lines = [line.split("#", 1)[0].split() for line in source]
except OSError as error:
    stop(f"no keep-out: {error}")
lines = [line for line in lines if line]
squares = [line for line in lines if line[0] == "keepout"]
if len(squares) != 1 or len(squares[0]) != 5 or len(lines) != 1:
    stop(f"no keep-out square: {args.keepout} must hold one line 'keepout X0 Y0 X1 Y1'")

try:
    units, macro = read_lef(args.lef, args.macro)
    square = tuple(grid(value, units) for value in squares[0][1:])
except OSError as error:
    stop(f"no abstract: {error}")
except LefError as error:
    stop(f"{args.lef}: {error}")

width, height = macro["size"]
outline = (0, 0, width, height)
if not (0 <= square[0] < square[2] <= width and 0 <= square[1] < square[3] <= height):
    stop(f"keep-out square {' '.join(squares[0][1:])} is not inside the outline")
print(f"check_abstract: {args.lef}, MACRO {args.macro}, outline {microns(width)} x {microns(height)} um")
print(f"check_abstract: keep-out {' '.join(squares[0][1:])} from {args.keepout}")


def shapes_on(layer):
    pins = [rect for pin in macro["pins"].values() for rect in pin.get(layer, [])]
    return macro["obs"].get(layer, []), pins


# run the checks
results = []


def result(name, passed, detail):
    results.append(passed)
    print(f"check_abstract: {'PASS' if passed else 'FAIL'} {name}: {detail}")


def show(rects):
    return ", ".join(f"({' '.join(microns(value) for value in rect)})" for rect in rects[:3])


for layer in args.open.split():
    obstructions, pins = shapes_on(layer)
    for kind, shapes in (("obstruction", obstructions), ("pin", pins)):
        inside = area([square]) - area(uncovered([square], shapes))
        result(f"{layer} {kind}s outside the keep-out", inside == 0,
               f"{microns(inside, 2)} um2 of {kind} shapes in the keep-out")
    rest = subtract(outline, square)
    gaps = uncovered(rest, obstructions + pins)
    result(f"{layer} covered outside the keep-out", not gaps,
           f"{microns(area(gaps), 2)} um2 uncovered of {microns(area(rest), 2)} um2 {show(gaps)}".strip())

for layer in args.closed.split():
    obstructions, pins = shapes_on(layer)
    gaps = uncovered([outline], obstructions + pins)
    result(f"{layer} covered over the whole outline", not gaps,
           f"{microns(area(gaps), 2)} um2 uncovered of {microns(area([outline]), 2)} um2 {show(gaps)}".strip())

failed = results.count(False)
if failed:
    print(f"check_abstract: FAIL, {failed} of {len(results)} checks failed")
    sys.exit(1)
print(f"check_abstract: PASS, {len(results)} of {len(results)} checks")
