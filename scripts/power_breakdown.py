#!/usr/bin/env python3
"""Power breakdown of one level by kind of cell"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Masters of the ASAP7 kit by kind. The clock tree takes buffers and inverters of the
# same masters as data paths, so those are split by the netlist, not by name.
KINDS = [
    ("clock gate", r"ICGx\w+"),
    ("flop", r"(DFFH|DFFL|SDFH|SDFL|DFFASRHQN|ASYNC_DFFH)\w*"),
    ("latch", r"(DHL|DLL)x\w+"),
    ("buffer", r"(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)\w+"),
    ("logic", r"(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|A2O1A1|A2O1A1O1|O2A1O1|MAJ|MAJI|FA|HA)\w*"),
    ("tie", r"TIE(HI|LO)x\w+"),
    ("physical", r"(DECAP|FILLER|TAPCELL)\w*"),
]
KIND_PATTERNS = [(kind, re.compile(pattern + r"_ASAP7_75t_(R|L|SL)")) for kind, pattern in KINDS]

SINK_CLOCK_PINS = {"flop": "CLK", "latch": "CLK", "clock gate": "CLK"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

CLASSES = ["clock network", "registers", "combinational logic", "SRAMs", "hard blocks", "physical cells"]


def kind_of(master, macros, blocks):
    if master in macros:
        return "sram"
    if master in blocks:
        return "block"
    for kind, pattern in KIND_PATTERNS:
        if pattern.fullmatch(master):
            return kind
    return None


def read_netlist(path):
    """Return {instance: (master, {pin: net})} of a flat structural netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.split(None, 1)[0] in ("wire", "input", "output", "inout", "assign", "endmodule", "module"):
            continue
        match = statement.match(chunk)
        if not match:
            continue
        master, name, pins = match.groups()
        nets = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)}
        instances[name.lstrip("\\")] = (master, nets)
    return instances


def clock_network(instances, kinds, sink_pins):
    """Walk back from every clock pin through buffers, inverters and clock gates."""
    driver = {}
    for name, (master, nets) in instances.items():
        for pin, net in nets.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    pending = []
    for name, (master, nets) in instances.items():
        pin = sink_pins.get(master) or SINK_CLOCK_PINS.get(kinds.get(master))
        if pin and nets.get(pin):
            pending.append(nets[pin])

    network, odd = set(), set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        master, nets = instances[name]
        kind = kinds.get(master)
        if kind in ("buffer", "clock gate"):
            network.add(name)
            pending.append(nets["CLK" if kind == "clock gate" else "A"])
        elif kind not in ("flop", "latch"):
            # A logic cell that drives a clock pin counts as clock network and is listed. The walk
            # stops there, since its other inputs are data.
            network.add(name)
            odd.add(name)
    return network, odd


def stated_macro_mw(limits):
    data = tomllib.loads(Path(limits).read_text())
    return dict(data.get("power", {}).get("macro_mw", {}))


def breakdown(args):
    macros = stated_macro_mw(args.limits)
    blocks = {}
    for item in args.block:
        master, table = item.split("=", 1)
        blocks[master] = json.loads(Path(table).read_text())

    rows = []
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {args.instances}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"power_breakdown: {args.instances}:{number}: cannot parse '{line.strip()}'")
            rows.append((fields[0], fields[1], *map(float, fields[2:6])))
    print(f"power_breakdown: {len(rows)} instances read from {args.instances}")

    masters = {master for _, master, *_ in rows}
    kinds = {master: kind_of(master, macros, blocks) for master in masters}
    unknown = sorted(master for master, kind in kinds.items() if kind is None)
    if unknown:
        sys.exit("power_breakdown: FAIL, no class for master " + ", ".join(unknown))

    # Macros with a clock pin of their own name count as clock sinks.
    sink_pins = {master: "clk" for master in macros}
    sink_pins.update({master: "clk" for master in blocks})
    instances = read_netlist(args.netlist)
    for name, (master, _) in instances.items():
        kinds.setdefault(master, kind_of(master, macros, blocks))
    network, odd = clock_network(instances, kinds, sink_pins)
    print(f"power_breakdown: {len(instances)} instances in {args.netlist}, {len(network)} on the clock network")
    for name in sorted(odd):
        print(f"power_breakdown: note: {instances[name][0]} {name} lies on a clock path")

    parts = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    missing = []
    for name, master, internal, switching, leakage, total in rows:
        kind = kinds[master]
        if kind in ("buffer", "clock gate", "logic", "tie"):
            if name not in instances:
                missing.append(name)
            elif name in network:
                kind = "clock gate" if kind == "clock gate" else "clock buffer"
            elif kind == "clock gate":
                kind = "unused clock gate"
        part = parts[kind]
        part[0] += internal
        part[1] += switching
        part[2] += leakage
        part[3] += 1
    if missing:
        sys.exit(f"power_breakdown: FAIL, {len(missing)} instances are not in the netlist, first {missing[0]}")

    # stated SRAM power on top of Liberty's
    for master, count in ((m, sum(1 for _, x, *_ in rows if x == m)) for m in macros):
        if count:
            parts["sram stated"][2] += macros[master] * 1e-3 * count
            parts["sram stated"][3] += count

    result = {"level": args.level, "instances": args.instances, "parts": {}}
    for kind, (internal, switching, leakage, count) in parts.items():
        result["parts"][kind] = {"count": count, "internal_mw": internal * 1e3, "switching_mw": switching * 1e3,
                                 "leakage_mw": leakage * 1e3, "total_mw": (internal + switching + leakage) * 1e3}
    for master, table in blocks.items():
        count = parts.get("block", [0, 0, 0, 0])[3]
        if count:
            detail = {}
            for name, parent, kinds in ROWS:
                if parent:
                    detail[name.strip() + "@" + parent] = count * sum(
                        table["parts"].get(kind, {}).get("total_mw", 0.0) for kind in kinds)
            result["parts"]["block"] = {"count": count, "master": master, "total_mw": table["total_mw"] * count,
                                        "classes": {k: v * count for k, v in table["flat_classes"].items()},
                                        "parts": detail}

    classes = dict.fromkeys(CLASSES, 0.0)
    groups = {
        "clock network": ["clock buffer", "clock gate"],
        "registers": ["flop", "latch"],
        "combinational logic": ["buffer", "logic", "tie", "unused clock gate"],
        "SRAMs": ["sram", "sram stated"],
        "physical cells": ["physical"],
    }
    for name, kinds_of_class in groups.items():
        classes[name] = sum(result["parts"].get(kind, {}).get("total_mw", 0.0) for kind in kinds_of_class)
    if "block" in result["parts"]:
        classes["hard blocks"] = result["parts"]["block"]["total_mw"]
    result["classes"] = classes
    result["total_mw"] = sum(classes.values())
    result["flat_classes"] = dict(classes)
    if "block" in result["parts"]:
        del result["flat_classes"]["hard blocks"]
        for name, value in result["parts"]["block"]["classes"].items():
            result["flat_classes"][name] = result["flat_classes"].get(name, 0.0) + value
    result["unit_mw"] = sum(result["flat_classes"].values())
    return result


ROWS = [
    ("clock network", None, ["clock buffer", "clock gate"]),
    ("  buffers and inverters", "clock network", ["clock buffer"]),
    ("  clock gates", "clock network", ["clock gate"]),
    ("registers", None, ["flop", "latch"]),
    ("  flops", "registers", ["flop"]),
    ("  latches", "registers", ["latch"]),
    ("combinational logic", None, ["buffer", "logic", "tie", "unused clock gate"]),
    ("SRAMs", None, ["sram", "sram stated"]),
    ("  Liberty", "SRAMs", ["sram"]),
    ("  stated figure", "SRAMs", ["sram stated"]),
]


def table(result, label):
    """One row a class, with the level's own cells and, beside a hard block, the whole unit."""
    parts = result["parts"]
    flat = "block" in parts
    block = parts.get("block", {})
    width = 24
    columns = ["cells", "mW", "share"] + (["unit mW", "unit share"] if flat else [])
    rule = "=" * width + "".join("  " + "=" * 10 for _ in columns)
    lines = [rule, f"{'Class':<{width}}" + "".join(f"  {c:>10}" for c in columns), rule]
    total = result["total_mw"]
    for name, parent, kinds in ROWS:
        count = sum(parts.get(kind, {}).get("count", 0) for kind in kinds if kind != "sram stated" or len(kinds) == 1)
        value = sum(parts.get(kind, {}).get("total_mw", 0.0) for kind in kinds)
        if parent and value == 0.0 and count == 0:
            continue
        line = f"{name:<{width}}  {count:>10}  {value:10.3f}  {100 * value / total:9.1f}%"
        if flat:
            if parent:
                unit = value + block["parts"].get(name.strip() + "@" + parent, 0.0)
            else:
                unit = result["flat_classes"][name]
            line += f"  {unit:10.3f}  {100 * unit / result['unit_mw']:9.1f}%"
        lines.append(line)
    if flat:
        line = f"{'hard blocks':<{width}}  {block['count']:>10}  {block['total_mw']:10.3f}  {100 * block['total_mw'] / total:9.1f}%"
        lines.append(line + f"  {'':>10}  {'':>10}")
    lines += [rule, f"{'total':<{width}}  {'':>10}  {total:10.3f}  {100.0:9.1f}%"
              + (f"  {result['unit_mw']:10.3f}  {100.0:9.1f}%" if flat else ""), rule]
    return f"{label}\n\n" + "\n".join(lines) + "\n"


def compare(result, report, tolerance):
    figures = json.loads(Path(report).read_text())["figures"]
    own = result["total_mw"]
    failed = False
    print(f"power_breakdown: total {own:.3f} mW, sign-off power_mw {figures['power_mw']:.3f} mW")
    if abs(own - figures["power_mw"]) > tolerance:
        print("power_breakdown: FAIL, the classes do not add up to the sign-off figure")
        failed = True
    pairs = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("combinational logic", "combinational_power_mw")]
    for name, key in pairs:
        print(f"power_breakdown: {name} {result['classes'][name]:.3f} mW, sign-off {key} {figures[key]:.3f} mW")
    sram = result["classes"]["SRAMs"] + result["classes"]["hard blocks"]
    print(f"power_breakdown: SRAMs and blocks {sram:.3f} mW, sign-off macro_power_mw {figures['macro_power_mw']:.3f} mW")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Split a level's instance power into clock network, "
                                     "registers, combinational logic and SRAMs.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="instance power table (tab separated)")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for the clock network")
    parser.add_argument("--limits", required=True, help="limits file with the stated macro power")
    parser.add_argument("--block", action="append", default=[], help="MASTER=JSON of a hard block's breakdown")
    parser.add_argument("--report", help="sign-off report.json to compare the totals with")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--label", default="")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    result = breakdown(args)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    text = table(result, args.label or args.level)
    Path(args.table).write_text(text)
    print(text)
    if args.report and compare(result, args.report, args.tolerance_mw):
        sys.exit(1)
    print("power_breakdown: PASS")


if __name__ == "__main__":
    main()
