#!/usr/bin/env python3
# Layout targets on the routed levels

import argparse
import os
import re
import sys

FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SLVT = re.compile(r"_SL$")
SCAN_DEPTH = 16
ACCESS_RANGE = 500


def log(message):
    print(f"check_targets: {message}", flush=True)


class Unreadable(Exception):
    pass


# read sites, macro classes, sizes and pins from LEF

def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        macro = None
        site = None
        pin = None
        in_port = False
        for line in open(path, errors="replace"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None and len(words) >= 2 and site is None:
                site = words[1]
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "width": 0.0, "height": 0.0, "pins": {}}
                macros[words[1]] = macro
            elif key == "END" and len(words) > 1:
                if site is not None and words[1] == site:
                    site = None
                elif macro is not None and pin is not None and words[1] == pin["name"]:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
            elif key == "END" and in_port:
                in_port = False
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if site is not None and macro is None:
                    sites[site] = size
                elif macro is not None:
                    macro["width"], macro["height"] = size
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "centre": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "RECT" and pin["centre"] is None:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
                if len(numbers) == 4:
                    pin["centre"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
    return sites, macros


# read the die, rows, components, pins, blockages and nets from DEF

def statements(lines):
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1].endswith(";"):
            yield words
            words = []
    if words:
        yield words


def routing(words):
    """Wire pieces of a net's regular routing, each a list of points in database units."""
    pieces = []
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    index = 0
    previous = None
    in_routing = False
    while index < len(words):
        word = words[index]
        if word in keywords:
            in_routing = True
            previous = None
            pieces.append([])
            index += 2
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in keywords:
            in_routing = False
        if in_routing and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            after_rect = words[index - 1] in ("RECT", "VIRTUAL")
            if not after_rect and len(values) >= 2:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                pieces[-1].append(previous)
            index = close + 1
            continue
        index += 1
    return [piece for piece in pieces if piece]


def piece_length(pieces):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for piece in pieces for a, b in zip(piece, piece[1:]))


def branch_length(pieces, start, others):
    """Length of routed wire that serves the pin at start alone: from its access point to the first
    junction or other pin. None where the pin has no access point near it."""
    nodes = {point for piece in pieces for point in piece}
    edges = {}

    def join(a, b):
        edges.setdefault(a, set()).add(b)
        edges.setdefault(b, set()).add(a)

    for piece in pieces:
        for a, b in zip(piece, piece[1:]):
            inner = sorted((point for point in nodes if point != a and point != b and
                            min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and
                            min(a[1], b[1]) <= point[1] <= max(a[1], b[1]) and
                            (a[0] == b[0] == point[0] or a[1] == b[1] == point[1])),
                           key=lambda point: abs(point[0] - a[0]) + abs(point[1] - a[1]))
            chain = [a] + inner + [b]
            for c, d in zip(chain, chain[1:]):
                if c != d:
                    join(c, d)
    if not nodes:
        return None

    def nearest(place):
        return min(nodes, key=lambda point: abs(point[0] - place[0]) + abs(point[1] - place[1]))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    node = nearest(start)
    if distance(node, start) > ACCESS_RANGE:
        return None
    # A pin on a through wire adds nothing. From a leaf, walk to the first junction or pin.
    terminals = {nearest(place) for place in others}
    length = 0
    previous = None
    while node not in terminals and len(edges.get(node, ())) == (1 if previous is None else 2):
        following = [point for point in edges[node] if point != previous][0]
        length += distance(node, following)
        previous, node = node, following
    return length


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing DEF {path}")
    log(f"reading {path}")
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "sections": set()}
    section = None
    body = []
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                    body = []
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                design["sections"].add(section)
                section = None
                continue
            body.append(line)
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in design["sections"]:
            raise Unreadable(f"{path}: no {needed} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW statements")
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            raise Unreadable(f"{design['path']}: unparsed line in {section}: {' '.join(words[:8])}")
        if section == "COMPONENTS":
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["components"][plain(words[1])] = {"master": words[2], "place": place}
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (int(words[at + 2]), int(words[at + 3]))
            design["pins"][plain(words[1])] = {"net": plain(net) if net else None,
                                               "direction": direction, "place": place}
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                numbers = [int(word) for word in words[words.index("RECT"):] if re.match(r"^-?\d+$", word)]
                for at in range(0, len(numbers) - 3, 4):
                    x0, y0, x1, y1 = numbers[at:at + 4]
                    design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif section == "NETS":
            name = plain(words[1])
            connections = []
            ports = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                owner, pin = words[index + 1], words[index + 2]
                if owner == "PIN":
                    ports.append(plain(pin))
                else:
                    connections.append((plain(owner), plain(pin)))
                index = close + 1
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            pieces = routing(words[index:])
            design["nets"][name] = {"connections": connections, "ports": ports, "use": use,
                                    "length": piece_length(pieces), "pieces": pieces}


# measure areas

def union_area(boxes):
    """Area covered by a few rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def clip(box, frame):
    x0, y0 = max(box[0], frame[0]), max(box[1], frame[1])
    x1, y1 = min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


class Level:
    def __init__(self, name, design, sites, macros):
        self.name = name
        self.design = design
        self.macros = macros
        self.units = design["units"]
        self.pin_net = {}
        self.estimated = 0
        for net_name, net in design["nets"].items():
            for connection in net["connections"]:
                self.pin_net[connection] = net_name
        for component, info in design["components"].items():
            if info["master"] not in macros:
                raise Unreadable(f"{design['path']}: no LEF for {info['master']} ({component})")
            if info["place"] is None:
                raise Unreadable(f"{design['path']}: {component} is not placed")
        self.rows = []
        for words in design["rows"]:
            site = sites.get(words[2])
            if site is None:
                raise Unreadable(f"{design['path']}: no LEF for site {words[2]}")
            x, y = int(words[3]), int(words[4])
            across, up = int(words[7]), int(words[9])
            width = round(site[0] * self.units) * across
            height = round(site[1] * self.units) * up
            self.rows.append((x, y, x + width, y + height))

    def master(self, component):
        return self.macros[self.design["components"][component]["master"]]

    def box(self, component):
        x, y, _ = self.design["components"][component]["place"]
        macro = self.master(component)
        return (x, y, x + round(macro["width"] * self.units), y + round(macro["height"] * self.units))

    def kind(self, component):
        macro = self.master(component)
        name = macro["name"]
        if macro["class"].startswith("BLOCK"):
            return "slice" if name == "pmsc_slice" else "sram"
        if "SPACER" in macro["class"] or name.startswith(("FILLER", "FILL", "DECAP")):
            return "fill"
        if "WELLTAP" in macro["class"] or name.startswith("TAPCELL"):
            return "tap"
        if FLOP.match(name):
            return "flop"
        if LATCH.match(name):
            return "latch"
        if BUFFER.match(name):
            return "buffer"
        if INVERTER.match(name):
            return "inverter"
        return "logic"

    def area(self, component):
        x0, y0, x1, y1 = self.box(component)
        return (x1 - x0) * (y1 - y0)

    def pin_place(self, component, pin):
        """Centre of a pin's first shape, or of the cell where the LEF gives none."""
        x0, y0, x1, y1 = self.box(component)
        centre = self.master(component)["pins"].get(pin, {}).get("centre")
        orient = self.design["components"][component]["place"][2]
        if centre is None or orient not in ("N", "S", "FN", "FS"):
            return ((x0 + x1) / 2, (y0 + y1) / 2)
        px, py = centre[0] * self.units, centre[1] * self.units
        if orient in ("S", "FN"):
            px = x1 - x0 - px
        if orient in ("S", "FS"):
            py = y1 - y0 - py
        return (x0 + px, y0 + py)

    def port_place(self, port):
        place = self.design["pins"][port]["place"]
        if place is None:
            raise Unreadable(f"{self.design['path']}: port {port} is not placed")
        return place

    def place_of(self, item):
        return self.port_place(item[1]) if item[0] == "port" else self.pin_place(item[1], item[2])

    # trace the scan chains

    def scan_targets(self, start):
        """Scan inputs that a net reaches directly or through buffers and inverters."""
        found = []
        stack = [(start, [])]
        seen = {start}
        while stack:
            net_name, path = stack.pop()
            net = self.design["nets"][net_name]
            for port in net["ports"]:
                if port.startswith("scan_out["):
                    found.append((("port", port, None), path + [(net_name, ("port", port, None))]))
            for component, pin in net["connections"]:
                kind = self.kind(component)
                step = path + [(net_name, ("cell", component, pin))]
                if kind == "flop" and pin == "SI" or kind == "latch" and pin == "D" or \
                        kind == "slice" and pin.startswith("scan_in["):
                    found.append((("cell", component, pin), step))
                elif kind in ("buffer", "inverter") and pin == "A" and len(path) < SCAN_DEPTH:
                    following = self.pin_net.get((component, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        stack.append((following, step))
        return found

    def link_length(self, path):
        """Scan wiring of one link. A net that serves the chain alone counts whole. On a net shared
        with function, the routed branch to the scan pin counts, up to its first junction."""
        total = 0.0
        for net_name, target in path:
            net = self.design["nets"][net_name]
            others = [("cell", component, pin) for component, pin in net["connections"]] + \
                     [("port", port, None) for port in net["ports"]]
            others.remove(target)
            if len(others) <= 1:
                total += net["length"]
                continue
            places = [self.place_of(other) for other in others]
            branch = branch_length(net["pieces"], self.place_of(target), places)
            if branch is None:
                # Bound the branch by the distance to the nearest other pin.
                self.estimated += 1
                tx, ty = self.place_of(target)
                branch = min(abs(x - tx) + abs(y - ty) for x, y in places)
            total += branch
        return total / self.units

    def trace_chains(self, slice_chains=None):
        chains = {}
        ports = sorted((port for port in self.design["pins"] if re.match(r"^scan_in\[\d+\]$", port)),
                       key=lambda port: int(port[8:-1]))
        if not ports:
            raise Unreadable(f"{self.design['path']}: no scan_in ports")
        for port in ports:
            net_name = self.design["pins"][port]["net"]
            flops = 0
            wiring = 0.0
            passed = []
            end = None
            for _ in range(200000):
                if net_name is None or net_name not in self.design["nets"]:
                    raise Unreadable(f"{self.name}: chain from {port} stops at an unconnected pin after {flops} flops")
                found = self.scan_targets(net_name)
                if len(found) != 1:
                    places = ", ".join(" ".join(str(part) for part in target[1:] if part) for target, _ in found)
                    raise Unreadable(f"{self.name}: chain from {port} reaches {places or 'nothing'} "
                                     f"after {flops} flops")
                target, path = found[0]
                wiring += self.link_length(path)
                if target[0] == "port":
                    end = target[1]
                    break
                _, component, pin = target
                kind = self.kind(component)
                if kind == "flop":
                    flops += 1
                    output = "QN" if (component, "QN") in self.pin_net else "Q"
                    net_name = self.pin_net.get((component, output))
                elif kind == "latch":
                    net_name = self.pin_net.get((component, "Q"))
                else:
                    if slice_chains is None or pin not in slice_chains:
                        raise Unreadable(f"{self.name}: chain from {port} enters {component} at {pin}, "
                                         "and the slice's chain is unknown")
                    inner = slice_chains[pin]
                    flops += inner["flops"]
                    passed.append(f"{component}/{pin}")
                    net_name = self.pin_net.get((component, inner["end"]))
            if end is None:
                raise Unreadable(f"{self.name}: chain from {port} does not end")
            chains[port] = {"flops": flops, "end": end, "wiring": wiring, "slices": passed}
            log(f"{self.name}: {port} -> {end}, {flops} flops, {len(passed)} slices, "
                f"{wiring:.1f} um of scan wiring")
        if self.estimated:
            log(f"{self.name}: {self.estimated} scan pins without an access point, bounded by distance")
        return chains


# count the figures of one level

def level_figures(level, hold_names):
    design = level.design
    units2 = level.units ** 2
    counts = {}
    cells = 0
    slvt = 0
    cell_area = 0
    tap_area = 0
    sram_area = 0
    hold_area = 0
    holds = 0
    slices = []
    for component, info in design["components"].items():
        kind = level.kind(component)
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "fill":
            continue
        if kind == "tap":
            tap_area += level.area(component)
        elif kind == "sram":
            sram_area += level.area(component)
        elif kind == "slice":
            slices.append(level.box(component))
        else:
            cells += 1
            cell_area += level.area(component)
            slvt += bool(SLVT.search(info["master"]))
            if hold_names.match(component):
                holds += 1
                hold_area += level.area(component)

    # take the core as rows and macros, less the slices and the placement blockages
    boxes = level.rows + [level.box(component) for component in design["components"]
                          if level.kind(component) in ("sram", "slice")]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    taken = [clipped for clipped in (clip(box, core) for box in slices + design["blockages"]) if clipped]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    region = core_area - union_area(taken)
    die = design["die"]
    wirelength = sum(net["length"] for net in design["nets"].values()
                     if net["use"] not in ("POWER", "GROUND")) / level.units
    log(f"{level.name}: {len(design['components'])} components, " +
        ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    log(f"{level.name}: die {(die[2] - die[0]) / level.units:.2f} x {(die[3] - die[1]) / level.units:.2f} um, "
        f"core {(core[2] - core[0]) / level.units:.2f} x {(core[3] - core[1]) / level.units:.2f} um, "
        f"{union_area(taken) / units2:.0f} um2 of it taken by slices and blockages")
    return {"cells": cells, "slvt": slvt, "cell_area": cell_area / units2, "tap_area": tap_area / units2,
            "sram_area": sram_area / units2, "holds": holds, "hold_area": hold_area / units2,
            "region": region / units2, "die": ((die[2] - die[0]) / level.units, (die[3] - die[1]) / level.units),
            "wirelength": wirelength}


# judge and report

class Report:
    def __init__(self):
        self.lines = []
        self.pending = []
        self.failed = 0

    def check(self, key, passed, figure, limit, short=None):
        verdict = "PASS" if passed else "FAIL"
        line = f"{key:<22} {figure:<52} {limit:<26} {verdict}"
        print(f"check_targets: {line}", flush=True)
        self.lines.append(line)
        if not passed:
            self.failed += 1
            self.pending.append(f"{key} {short or figure}")

    def cannot(self, key, reason, limit):
        self.check(key, False, "not measured", limit, f"not measured, {reason}")


def repair_count(paths, pattern):
    total = 0
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing repair log {path}")
        for line in open(path, errors="replace"):
            match = re.search(pattern, line)
            if match:
                total += int(match.group(1))
    return total


def arguments():
    parser = argparse.ArgumentParser(description="Check the layout targets that sign-off does not measure.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--levels", nargs="+", default=["slice", "top"], choices=["slice", "top"])
    parser.add_argument("--slice-repair-logs", nargs="*", default=[])
    parser.add_argument("--top-repair-logs", nargs="*", default=[])
    parser.add_argument("--repair-pattern", default="", help="regular expression whose group 1 counts hold buffers")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    parser.add_argument("--hold-max", type=float, default=10.0)
    parser.add_argument("--slice-utilization", type=float, default=54.0)
    parser.add_argument("--top-utilization", type=float, default=52.0)
    parser.add_argument("--utilization-band", type=float, default=2.0, help="percentage points either way")
    parser.add_argument("--slice-aspect", default="3:2")
    parser.add_argument("--top-aspect", default="4:3")
    parser.add_argument("--aspect-band", type=float, default=10.0, help="percent of the ratio either way")
    parser.add_argument("--chain-spread", type=float, default=2.0)
    parser.add_argument("--scan-wiring-max", type=float, default=5.0)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def ratio(text):
    width, height = text.split(":")
    return float(width) / float(height)


def main():
    args = arguments()
    hold_names = re.compile(args.hold_pattern)
    report = Report()
    log(f"reading {len(args.lef)} LEF files")
    sites, macros = read_lef(args.lef)

    figures = {}
    chains = {}
    problems = {}
    paths = {"slice": args.slice_def, "top": args.top_def}
    # read each level's layout
    for name in ("slice", "top"):
        if name not in args.levels:
            continue
        try:
            level = Level(name, read_def(paths[name]), sites, macros)
            figures[name] = level_figures(level, hold_names)
        except Unreadable as error:
            problems[name] = str(error)
            log(f"ERROR {error}")
            continue
        except (ValueError, IndexError, KeyError) as error:
            problems[name] = f"unparsed input in {paths[name]}: {error!r}"
            log(f"ERROR {problems[name]}")
            continue

        # count the hold buffers that the repair logged
        logs = args.slice_repair_logs if name == "slice" else args.top_repair_logs
        try:
            if args.repair_pattern and logs:
                repaired = repair_count(logs, args.repair_pattern)
                figures[name]["repaired"] = repaired
                found = figures[name]["holds"]
                if found > repaired or (repaired > 0 and found == 0):
                    problems[f"hold_buffers_{name}"] = (f"{found} instances match {args.hold_pattern} "
                                                        f"but the repair logged {repaired}")
        except Unreadable as error:
            problems[f"hold_buffers_{name}"] = str(error)
            log(f"ERROR {error}")

        # The top's chains pass through the slices, so they need the slice's.
        try:
            if name == "slice":
                chains[name] = level.trace_chains()
            elif "slice" in chains:
                chains[name] = level.trace_chains(chains["slice"])
            else:
                problems[f"chains_{name}"] = "the slice's chains are not traced"
        except Unreadable as error:
            problems[f"chains_{name}"] = str(error)
            log(f"ERROR {error}")
        except (ValueError, IndexError, KeyError) as error:
            problems[f"chains_{name}"] = f"unparsed connection: {error!r}"
            log(f"ERROR {name}: unparsed connection: {error!r}")

    # judge each level
    for name in args.levels:
        utilization_target = args.slice_utilization if name == "slice" else args.top_utilization
        aspect_target = args.slice_aspect if name == "slice" else args.top_aspect
        limits = {
            "slvt": f"at most {args.slvt_max:g}%",
            "hold_buffers": f"under {args.hold_max:g}%",
            "utilization": f"{utilization_target:g}% +- {args.utilization_band:g} points",
            "aspect": f"{aspect_target} +- {args.aspect_band:g}%",
            "chains": f"within {args.chain_spread:g}%",
            "scan_wiring": f"at most {args.scan_wiring_max:g}%",
        }
        if name not in figures:
            for item, limit in limits.items():
                report.cannot(f"{item}_{name}", problems.get(name, "level not read"), limit)
            continue
        level = figures[name]

        # check the Vt mix
        share = 100.0 * level["slvt"] / level["cells"] if level["cells"] else None
        if share is None:
            report.cannot(f"slvt_{name}", "no cells", limits["slvt"])
        else:
            report.check(f"slvt_{name}", share <= args.slvt_max,
                         f"{share:.1f}% ({level['slvt']} of {level['cells']} cells)", limits["slvt"],
                         f"{share:.1f}% against {args.slvt_max:g}%")

        # check the hold buffers against the repair's own count
        share = 100.0 * level["hold_area"] / level["cell_area"] if level["cell_area"] else None
        repaired = level.get("repaired")
        if share is None:
            report.cannot(f"hold_buffers_{name}", "no cell area", limits["hold_buffers"])
        elif f"hold_buffers_{name}" in problems:
            report.cannot(f"hold_buffers_{name}", problems[f"hold_buffers_{name}"], limits["hold_buffers"])
        else:
            logged = f", {repaired} logged" if repaired is not None else ""
            report.check(f"hold_buffers_{name}", share < args.hold_max,
                         f"{share:.2f}% ({level['holds']} buffers{logged}, {level['hold_area']:.1f} um2)",
                         limits["hold_buffers"], f"{share:.2f}% against {args.hold_max:g}%")

        # check the utilization
        used = level["cell_area"] + level["tap_area"] + level["sram_area"]
        share = 100.0 * used / level["region"] if level["region"] > 0 else None
        if share is None:
            report.cannot(f"utilization_{name}", "no core area", limits["utilization"])
        else:
            report.check(f"utilization_{name}", abs(share - utilization_target) <= args.utilization_band,
                         f"{share:.1f}% ({used:.0f} of {level['region']:.0f} um2)", limits["utilization"],
                         f"{share:.1f}% against {utilization_target:g}%")

        # check the aspect ratio
        width, height = level["die"]
        aspect = width / height
        target = ratio(aspect_target)
        report.check(f"aspect_{name}", abs(aspect / target - 1) * 100 <= args.aspect_band,
                     f"{aspect:.2f} ({width:.2f} x {height:.2f} um)", limits["aspect"],
                     f"{aspect:.2f} against {aspect_target}")

        if name not in chains:
            report.cannot(f"chains_{name}", problems.get(f"chains_{name}", "not traced"), limits["chains"])
            report.cannot(f"scan_wiring_{name}", problems.get(f"chains_{name}", "not traced"),
                          limits["scan_wiring"])
            continue
        # check the chain balance
        lengths = [chain["flops"] for chain in chains[name].values()]
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else None
        if spread is None:
            report.cannot(f"chains_{name}", "a chain holds no flops", limits["chains"])
        else:
            report.check(f"chains_{name}", spread <= args.chain_spread,
                         f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}%",
                         limits["chains"], f"{spread:.2f}% against {args.chain_spread:g}%")

        # check the scan wiring, the top's with its slices
        wiring = sum(chain["wiring"] for chain in chains[name].values())
        routed = level["wirelength"]
        if name == "top" and "slice" in figures and "slice" in chains:
            wiring += args.slices * sum(chain["wiring"] for chain in chains["slice"].values())
            routed += args.slices * figures["slice"]["wirelength"]
            scope = f"with {args.slices} slices"
        else:
            scope = "own"
        unrouted = [level_name for level_name in ("slice", name) if figures.get(level_name, {}).get("wirelength") == 0]
        share = 100.0 * wiring / routed if routed > 0 else None
        if unrouted:
            report.cannot(f"scan_wiring_{name}", f"no routed wire in the {unrouted[0]}'s DEF", limits["scan_wiring"])
        elif share is None:
            report.cannot(f"scan_wiring_{name}", "no routed wire", limits["scan_wiring"])
        else:
            report.check(f"scan_wiring_{name}", share <= args.scan_wiring_max,
                         f"{share:.2f}% ({wiring:.0f} of {routed:.0f} um, {scope})", limits["scan_wiring"],
                         f"{share:.2f}% against {args.scan_wiring_max:g}%")

    # Judge the Vt mix and hold buffers of the whole design too, each slice counted.
    if args.levels == ["slice", "top"]:
        if "slice" in figures and "top" in figures:
            whole = {key: figures["top"][key] + args.slices * figures["slice"][key]
                     for key in ("cells", "slvt", "cell_area", "hold_area")}
            share = 100.0 * whole["slvt"] / whole["cells"]
            report.check("slvt_all", share <= args.slvt_max, f"{share:.1f}% of {whole['cells']} cells",
                         f"at most {args.slvt_max:g}%", f"{share:.1f}% against {args.slvt_max:g}%")
            share = 100.0 * whole["hold_area"] / whole["cell_area"]
            unverified = [problems[key] for key in ("hold_buffers_slice", "hold_buffers_top") if key in problems]
            if unverified:
                report.cannot("hold_buffers_all", unverified[0], f"under {args.hold_max:g}%")
            else:
                report.check("hold_buffers_all", share < args.hold_max,
                             f"{share:.2f}% of {whole['cell_area']:.0f} um2", f"under {args.hold_max:g}%",
                             f"{share:.2f}% against {args.hold_max:g}%")
        else:
            report.cannot("slvt_all", "a level is missing", f"at most {args.slvt_max:g}%")
            report.cannot("hold_buffers_all", "a level is missing", f"under {args.hold_max:g}%")

    # write the table and the lines for the pending list
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "targets.txt"), "w") as output:
        output.write("".join(line + "\n" for line in report.lines))
    with open(os.path.join(args.out, "targets_pending.txt"), "w") as output:
        output.write("".join(line + "\n" for line in report.pending))
    if report.pending:
        print("Missed targets, one line each in the form of signoff/pending:")
        for line in report.pending:
            print(line)
    print(f"check_targets: {'FAIL' if report.failed else 'PASS'}, {report.failed} of {len(report.lines)} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
