#!/usr/bin/env python3
# Congestion by region of the top
import argparse
import collections
import re
import sys


def read_report(path):
    markers = []
    kind = None
    overflow = None
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                overflow = None
            elif "congestion:" in line:
                overflow = int(re.search(r"congestion:(\d+)", line).group(1))
            elif "bbox =" in line:
                match = box.search(line)
                if not match or kind is None or overflow is None:
                    sys.exit(f"congestion_regions: {path}:{number}: unparsed marker")
                x0, y0, x1, y1 = map(float, match.groups())
                markers.append((kind, overflow, (x0 + x1) / 2, (y0 + y1) / 2))
            elif line.strip() and not line.lstrip().startswith(("srcs:", "comment:")):
                sys.exit(f"congestion_regions: {path}:{number}: unparsed line")
    return markers


def region(x, y, args):
    if x >= args.column:
        return "east column"
    if y < args.south:
        return "south strip"
    if y >= args.north:
        return "north strip"
    if args.channel_x[0] <= x < args.channel_x[1] or args.channel_y[0] <= y < args.channel_y[1]:
        return "middle channels"
    return "over the slices"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--column", type=float, required=True, help="west edge of the east column")
    parser.add_argument("--south", type=float, required=True, help="top of the south strip")
    parser.add_argument("--north", type=float, required=True, help="bottom of the north strip")
    parser.add_argument("--channel-x", type=float, nargs=2, required=True, help="vertical channel")
    parser.add_argument("--channel-y", type=float, nargs=2, required=True, help="horizontal channel")
    args = parser.parse_args()

    markers = read_report(args.report)
    if not markers:
        sys.exit(f"congestion_regions: {args.report}: no markers")
    totals = collections.Counter()
    for kind, overflow, x, y in markers:
        totals[region(x, y, args)] += overflow
    for name in ("south strip", "north strip", "middle channels", "over the slices", "east column"):
        print(f"{name:16s} {totals[name]:7d}")
    print(f"{'total':16s} {sum(totals.values()):7d}")


if __name__ == "__main__":
    main()
