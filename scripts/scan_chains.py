#!/usr/bin/env python3
# Scan chain description

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINV\w+)_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}


def log(message):
    print(f"scan_chains: {message}", flush=True)


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = re.sub(r"^[sS]?[bBoOdDhH]", "", value).replace("_", "")
            count = int(width) if width else 1
            return [f"'const{digits}"] * count
        name = plain(self.take())
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += zip(left, right)
            else:
                self.instance(module)

    def instance(self, module):
        cell = plain(self.take())
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        log(f"reading {path}")
        parser = Parser(tokens_of(path))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


# connectivity of one module

class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    pin_bits = sub.bits(pin)
                    output = sub.directions.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, bits):
                    if net.startswith("'const"):
                        continue
                    if output:
                        self.driver[find(net)] = (name, pin_bit)
                    else:
                        self.loads[find(net)].append((name, pin_bit))
        self.output_ports = defaultdict(list)
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "output":
                    self.output_ports[find(bit)].append(bit)

    def net(self, name, pin):
        cell, pins = self.cells[name]
        sub = self.modules.get(cell)
        if sub is not None:
            base = pin.split("[")[0]
            return self.find(pins[base][sub.bits(base).index(pin)])
        return self.find(pins[pin][0]) if pins.get(pin) else None

    def kind(self, name):
        cell = self.cells[name][0]
        if cell in self.modules:
            return "block"
        for kind, pattern in (("flop", SCAN_FLOP), ("lockup", LOCKUP_LATCH),
                              ("buffer", BUFFER), ("inverter", INVERTER)):
            if pattern.match(cell):
                return kind
        return "logic"

    def clock_root(self, net):
        # A clock gate's branch belongs to the tree above the gate, since the tree builder balances it.
        seen = 0
        while net in self.driver and seen < 64:
            name, _ = self.driver[net]
            cell = self.cells[name][0]
            if CLOCK_GATE.match(cell):
                net = self.net(name, "CLK")
            elif self.kind(name) in ("buffer", "inverter"):
                net = self.net(name, "A")
            else:
                return plain(name)
            seen += 1
        return net


# chain tracing

def scan_step(graph, net, scan_ports):
    """Find where a scan net goes next, through buffers and inverters."""
    found = []
    stack = [(net, [], 0)]
    while stack:
        current, path, depth = stack.pop()
        for port in graph.output_ports.get(current, []):
            if port in scan_ports:
                found.append(("port", port, path))
        for name, pin in graph.loads.get(current, []):
            kind = graph.kind(name)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, path))
            elif kind == "lockup" and pin == "D":
                found.append(("lockup", name, path))
            elif kind == "block" and pin.startswith("scan_in["):
                found.append(("block", (name, pin), path))
            elif kind in ("buffer", "inverter") and depth < 32:
                stack.append((graph.net(name, "Y"), path + [name], depth + 1))
    return found


def trace_module(modules, top, memo=None):
    memo = {} if memo is None else memo
    if top in memo:
        return memo[top]
    module = modules[top]
    graph = Graph(module, modules)
    scan_outputs = set(module.bits("scan_out"))
    chains = []
    for scan_in in sorted(module.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        cells = []
        blocks = []
        inverted = False
        net = graph.find(scan_in)
        while True:
            found = scan_step(graph, net, scan_outputs)
            if len(found) != 1:
                where = [f"{kind} {target}" for kind, target, _ in found] or ["nothing"]
                raise RuntimeError(f"{top}: chain from {scan_in} reaches {', '.join(where)} "
                                   f"after {len(cells)} cells")
            kind, target, path = found[0]
            inverted ^= sum(graph.kind(name) == "inverter" for name in path) % 2 == 1
            if kind == "port":
                scan_out = target
                break
            if kind == "block":
                name, pin = target
                inner = trace_module(modules, graph.cells[name][0], memo)
                chain = next(c for c in inner if c["scan_in"] == pin)
                blocks.append({"instance": name, "scan_in": pin, "scan_out": chain["scan_out"]})
                for cell in chain["cells"]:
                    cells.append(dict(cell, hierarchy=[name] + cell["hierarchy"],
                                      inverted=cell["inverted"] ^ inverted))
                inverted ^= chain["inverted"]
                net = graph.net(name, chain["scan_out"])
                continue
            cell = graph.cells[target][0]
            inverted ^= kind == "flop"
            output = "QN" if kind == "flop" else "Q"
            cells.append({"hierarchy": [target], "cell": cell, "kind": kind, "output": output,
                          "inverted": inverted, "clock": graph.clock_root(graph.net(target, "CLK"))})
            net = graph.net(target, output)
            if net is None:
                raise RuntimeError(f"{top}: {target} drives nothing")
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "cells": cells, "blocks": blocks,
                       "inverted": inverted})
        log(f"{top}: {scan_in} -> {scan_out}, {sum(c['kind'] == 'flop' for c in cells)} flops")
    memo[top] = chains
    return chains


# placement from DEF

def read_placement(path):
    log(f"reading {path}")
    places = {}
    units = 1000
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        parts = statement.split()
        statement = ""
        if parts[0] != "-":
            continue
        name = parts[1].replace("\\", "")
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(parts))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)))
    return places, units


def routed_lengths(path):
    """Sum the routed wire of every net, and of the nets that reach a scan input."""
    total = scan_only = shared = 0
    inside = False
    statement = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        length = 0
        for segment in re.split(r"\+ ROUTED|NEW", text)[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0])
            previous = None
            for x, y in points:
                point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                if previous is not None:
                    length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        total += length
        head = text.split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if any(pin == "SI" or re.match(r"scan_(in|out)\b", name) for name, pin in pins):
            if all(pin in ("SI", "QN", "Q", "Y", "A") or name == "PIN" for name, pin in pins):
                scan_only += length
            else:
                shared += length
    return total, scan_only, shared


def link_length(chain, places, units):
    points = [places.get(chain["scan_in"])]
    points += [places.get(c["hierarchy"][0]) if len(c["hierarchy"]) == 1 else None for c in chain["cells"]]
    points.append(places.get(chain["scan_out"]))
    total = 0
    for a, b in zip(points, points[1:]):
        if a is not None and b is not None:
            total += abs(a[0] - b[0]) + abs(a[1] - b[1])
    return total / units


# lockup latches

def owner(cell):
    return cell["hierarchy"][0] if len(cell["hierarchy"]) > 1 else "top"


def missing_lockups(chain):
    """List the links between clock branches that pass no lockup latch."""
    missing = []
    previous = None
    latched = False
    for cell in chain["cells"]:
        if cell["kind"] == "lockup":
            latched = True
            continue
        if previous is not None and not latched:
            if owner(previous) != owner(cell) or previous["clock"] != cell["clock"]:
                missing.append(["/".join(previous["hierarchy"]), "/".join(cell["hierarchy"])])
        previous = cell
        latched = False
    return missing


# description and table

def segments(chain):
    parts = []
    blocks = iter(chain.get("blocks", []))
    for cell in chain["cells"]:
        if not parts or parts[-1]["owner"] != owner(cell):
            part = {"owner": owner(cell), "flops": 0, "lockup": 0, "first": cell, "last": cell}
            if part["owner"] != "top":
                block = next(blocks)
                part["ports"] = f"{block['scan_in']} to {block['scan_out']}"
            parts.append(part)
        parts[-1]["flops" if cell["kind"] == "flop" else "lockup"] += 1
        parts[-1]["last"] = cell
    return parts


def lockups(chain):
    """List each lockup latch with the cells on either side and its enable clock."""
    cells = chain["cells"]
    rows = []
    for position, cell in enumerate(cells):
        if cell["kind"] != "lockup":
            continue
        before = cells[position - 1] if position > 0 else None
        after = cells[position + 1] if position + 1 < len(cells) else None
        rows.append({"cell": cell, "position": position, "before": before, "after": after})
    return rows


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def write_table(path, design, sources, chains, spread, wiring):
    def name(cell):
        return "/".join(cell["hierarchy"]) if cell else "scan port"

    def table(header, rows):
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines += [f"   * - {row[0]}"] + [f"     - {value}" for value in row[1:]]
        return lines + [""]

    title = f"Scan chains of {design}"
    inputs = ", ".join(f"``{os.path.basename(source)}`` (sha256 {fingerprint(source)})" for source in sources)
    lines = [title, "=" * len(title), "",
             f"This file is generated by ``scripts/scan_chains.py`` (``make scan-chains-doc``) and must not be "
             f"edited by hand. It was traced from these files of the layout it describes: {inputs}. "
             "Regenerate it and commit it whenever that layout changes.", "",
             "Position 0 is the cell next to scan_in. A cell or segment end is marked inverted where its "
             "output holds the complement of the bit that entered at scan_in.", "",
             "Chains", "------", ""]
    rows = []
    for index, chain in enumerate(chains):
        clocks = sorted({c["clock"] for c in chain["cells"] if c["kind"] == "flop"})
        rows.append([index, f"{chain['scan_in']} to {chain['scan_out']}", chain["length"],
                     chain["lockup_latches"], "yes" if chain["inverted"] else "no", ", ".join(clocks)])
    lines += table(["Chain", "Ports", "Flops", "Lockup latches", "scan_out inverted", "Clocks"], rows)
    lines += [f"The longest chain is {spread:.2f}% longer than the shortest."]
    if wiring:
        lines += ["", f"The nets that serve only the chains take {wiring['scan_percent_low']}% of the "
                  f"{wiring['routed_um']:.0f} um of routed signal wire, and {wiring['scan_percent_high']}% "
                  "with the nets that a chain shares with the function. The links between consecutive "
                  f"cells, measured from cell origin to cell origin in the placement, add up to "
                  f"{wiring['link_estimate_um']:.0f} um ({wiring['link_percent']}%)."]
    missing = [(index, link) for index, chain in enumerate(chains) for link in chain["missing_lockups"]]
    if missing:
        lines += ["", "These links pass from one clock branch to another without a lockup latch:", ""]
        lines += [f"* chain {index}: ``{link[0]}`` to ``{link[1]}``" for index, link in missing]
    lines += [""]

    rows = []
    for index, chain in enumerate(chains):
        for part in segments(chain):
            rows.append([index, part["owner"], part.get("ports", ""), part["flops"], part["lockup"],
                         f"``{name(part['first'])}``", f"``{name(part['last'])}``",
                         "yes" if part["last"]["inverted"] else "no"])
    lines += ["Segments", "--------", "",
              "Each chain is listed from scan_in to scan_out, one row for each stretch of cells that "
              "belong to the same block.", ""]
    lines += table(["Chain", "Part", "Block ports", "Flops", "Lockup latches", "First cell", "Last cell",
                    "Inverted at end"], rows)

    rows = []
    for index, chain in enumerate(chains):
        for latch in lockups(chain):
            cell = latch["cell"]
            rows.append([index, latch["position"], f"``{name(cell)}``", cell["cell"], cell["clock"],
                         f"``{name(latch['before'])}``", f"``{name(latch['after'])}``",
                         "yes" if cell["inverted"] else "no"])
    lines += ["Lockup latches", "--------------", "",
              "Every lockup latch, with the clock that enables it and the cells on either side.", ""]
    lines += table(["Chain", "Position", "Latch", "Cell", "Clock", "Previous cell", "Next cell", "Inverted"],
                   rows)
    with open(path, "w") as output:
        output.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a final netlist.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural Verilog, the level's own first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF of the level")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--spread", type=float, default=2.0, help="allowed length spread in percent")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    try:
        chains = trace_module(modules, args.top)
    except RuntimeError as error:
        log(f"FAIL {error}")
        return 1

    # summarize each chain
    for chain in chains:
        chain["length"] = sum(c["kind"] == "flop" for c in chain["cells"])
        chain["lockup_latches"] = sum(c["kind"] == "lockup" for c in chain["cells"])
        chain["missing_lockups"] = missing_lockups(chain)
        for link in chain["missing_lockups"]:
            log(f"{chain['scan_in']}: no lockup latch from {link[0]} to {link[1]}")
        for position, cell in enumerate(chain["cells"]):
            cell["position"] = position
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)

    # estimate the scan links from the placement
    wiring = None
    if args.def_file:
        places, units = read_placement(args.def_file)
        for chain in chains:
            chain["link_estimate_um"] = round(link_length(chain, places, units), 1)
        total, scan_only, shared = routed_lengths(args.def_file)
        if total > 0:
            links = sum(chain["link_estimate_um"] for chain in chains)
            wiring = {"routed_um": round(total / units, 1), "scan_only_um": round(scan_only / units, 1),
                      "link_estimate_um": round(links, 1),
                      "link_percent": round(100.0 * links * units / total, 2),
                      "scan_shared_um": round(shared / units, 1),
                      "scan_percent_low": round(100.0 * scan_only / total, 2),
                      "scan_percent_high": round(100.0 * (scan_only + shared) / total, 2)}
            log(f"routed wire {wiring['routed_um']} um, scan nets {wiring['scan_percent_low']}% alone, "
                f"{wiring['scan_percent_high']}% with nets they share, links by placement "
                f"{wiring['link_percent']}%")

    description = {"design": args.top, "netlists": args.netlist, "def": args.def_file,
                   "scan_enable": "scan_en", "test_mode": "test_mode",
                   "length_spread_percent": round(spread, 3), "wiring": wiring, "chains": chains}
    with open(args.json, "w") as output:
        json.dump(description, output, indent=1)
    write_table(args.table, args.top, args.netlist + ([args.def_file] if args.def_file else []),
                chains, spread, wiring)
    log(f"lengths {' '.join(map(str, lengths))}, spread {spread:.2f}%")
    log(f"wrote {args.json} and {args.table}")

    if spread > args.spread:
        log(f"FAIL lengths spread {spread:.2f}% over {args.spread}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
