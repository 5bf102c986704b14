#!/usr/bin/env python3
# Box pins taken off for the equivalence check
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True, help="module of the box")
parser.add_argument("--pin", required=True, action="append", dest="pins")
parser.add_argument("files", nargs="+", help="netlists and box files, changed in place")
args = parser.parse_args()


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"cut_pins: unbalanced parentheses after offset {start}")


def cut_connection(body, pin):
    found = re.search(rf"\.{re.escape(pin)}\s*\(", body)
    if found is None:
        return body, False
    end = closing(body, found.end() - 1) + 1

    # take one comma with the connection, the one after it or else the one before it
    after = re.match(r"\s*,", body[end:])
    if after:
        return body[:found.start()] + body[end + after.end():].lstrip(), True
    before = re.search(r",\s*$", body[:found.start()])
    if before:
        return body[:before.start()] + body[end:], True
    return body[:found.start()] + body[end:], True


def cut_port(text, pin):
    module = re.search(rf"module\s+{re.escape(args.cell)}\s*\(([^;]*)\)\s*;(.*?)endmodule", text, re.DOTALL)
    names = [name.strip() for name in module.group(1).split(",")]
    if pin not in names:
        sys.exit(f"cut_pins: no port {pin} on {args.cell}")
    kept = ", ".join(name for name in names if name != pin)
    body, found = re.subn(rf"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?{re.escape(pin)}\s*;\n", "",
                          module.group(2), count=1, flags=re.MULTILINE)
    if found != 1:
        sys.exit(f"cut_pins: no declaration of {pin} on {args.cell}")
    return text[:module.start(1)] + kept + text[module.end(1):module.start(2)] + body + text[module.end(2):]


def cut_instances(text, path):
    pieces, position, count = [], 0, 0
    for instance in re.finditer(rf"^\s*{re.escape(args.cell)}\s+(\\\S+\s|\S+)\s*\(", text, re.MULTILINE):
        end = closing(text, instance.end() - 1)
        body = text[instance.end():end]
        for pin in args.pins:
            body, cut = cut_connection(body, pin)
            if not cut:
                sys.exit(f"cut_pins: instance {instance.group(1).strip()} in {path} has no pin {pin}")
        pieces += [text[position:instance.end()], body]
        position = end
        count += 1
    return "".join(pieces) + text[position:], count


for path in args.files:
    with open(path) as source:
        text = source.read()

    # A box file declares the module, a netlist instantiates it, and a synthesis stage does both.
    declared = re.search(rf"module\s+{re.escape(args.cell)}\s*\(", text) is not None
    if declared:
        for pin in args.pins:
            text = cut_port(text, pin)
    text, count = cut_instances(text, path)
    if not declared and count == 0:
        sys.exit(f"cut_pins: {path} neither declares nor instantiates {args.cell}")
    print(f"cut_pins: {path}, {args.cell} {'declared and ' if declared else ''}{count} instances "
          f"without {', '.join(args.pins)}")

    with open(path, "w") as copy:
        copy.write(text)
