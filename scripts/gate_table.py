#!/usr/bin/env python3
"""Register groups behind the clock gates"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import OUTPUT_PINS, kind_of, read_netlist  # noqa: E402

GATE_CELL = "u_icg"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def log(message):
    print(f"gate_table: {message}", flush=True)


def groups_of(netlist, macros):
    """Return {gate path: flop count}, the ungated flops by unit and the level's flop count."""
    instances = read_netlist(netlist)
    kinds = {}
    loads = defaultdict(list)
    for name, (master, nets) in instances.items():
        kinds.setdefault(master, kind_of(master, macros, {}))
        for pin, net in nets.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))

    flops = {name for name, (master, _) in instances.items() if kinds[master] in ("flop", "latch")}
    gates = {name for name, (master, _) in instances.items() if kinds[master] == "clock gate"}
    unknown = sorted({master for master, kind in kinds.items() if kind is None and master not in macros})
    if unknown:
        raise SystemExit(f"gate_table: FAIL, no class for master {', '.join(unknown)} in {netlist}")

    # follow each gate's output through buffers and inverters to the clock pins it reaches
    gated = {}
    counts = {}
    for gate in gates:
        count = 0
        pending = [instances[gate][1]["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                master, nets = instances[name]
                kind = kinds[master]
                if kind in ("flop", "latch") and pin == "CLK":
                    gated[name] = gate
                    count += 1
                elif kind == "buffer":
                    pending.append(nets["Y"])
        path = gate[:-len(GATE_CELL) - 1] if gate.endswith("." + GATE_CELL) else gate
        counts[path] = count

    ungated = defaultdict(int)
    for name in flops - set(gated):
        unit = name.split(".", 1)[0] if "." in name else re.sub(r"(\[\d+\])*\$.*$", "", name) + " (level)"
        ungated[unit] += 1

    # Registers of the level itself under 8 flops, a group too small to gate, share one row.
    small = [unit for unit, count in ungated.items() if unit.endswith(" (level)") and count < 8]
    if small:
        ungated[f"{len(small)} smaller registers (level)"] = sum(ungated.pop(unit) for unit in small)
    return counts, dict(ungated), len(flops)


def read_log(path, bench_top):
    """Return {monitor path: (edges, enable high)} from the GATE lines of a run."""
    text = Path(path).read_text()
    if "BENCH PASS" not in text:
        raise SystemExit(f"gate_table: FAIL, {path} holds no BENCH PASS")
    fractions = {}
    for line in text.splitlines():
        if not line.startswith("GATE "):
            continue
        match = re.fullmatch(r"GATE (\S+) edges (\d+) enable (\d+) test_enable (\d+)", line.strip())
        if not match:
            raise SystemExit(f"gate_table: FAIL, cannot parse '{line}'")
        path, edges, enabled, test_enabled = match.groups()
        path = path.removesuffix(".u_gate_monitor")
        if not path.startswith(bench_top + "."):
            raise SystemExit(f"gate_table: FAIL, gate {path} lies outside {bench_top}")
        if int(test_enabled):
            log(f"note: {path} had test_enable high in {test_enabled} cycles")
        fractions[path[len(bench_top) + 1:]] = (int(edges), int(enabled))
    if not fractions:
        raise SystemExit(f"gate_table: FAIL, no GATE line in {path}")
    return fractions


def main():
    parser = argparse.ArgumentParser(description="Flops behind each clock gate and its enable fraction.")
    parser.add_argument("--log", required=True, help="log of the bench run with the gate monitor bound in")
    parser.add_argument("--bench-top", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST, the top level first")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=INSTANCE,... of a hardened block")
    parser.add_argument("--macro", action="append", default=["fakeram7_256x32", "fakeram7_64x256", "fakeram_256x128"])
    parser.add_argument("--table", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    fractions = read_log(args.log, args.bench_top)
    log(f"{len(fractions)} gates counted in {args.log}")
    levels = [item.split("=", 1) for item in args.netlist]
    blocks = {level: instances.split(",") for level, instances in (item.split("=", 1) for item in args.block)}
    macros = set(args.macro) | set(blocks)

    rows, ungated, totals = [], {}, {}
    matched = set()
    failed = False
    for level, netlist in levels:
        counts, ungated[level], totals[level] = groups_of(netlist, macros)
        log(f"{level}: {len(counts)} gates, {sum(counts.values())} of {totals[level]} flops gated")
        prefixes = [instance + "." for instance in blocks.get(level, [])] or [""]
        for gate, flops in sorted(counts.items(), key=lambda item: natural(item[0])):
            seen = [fractions[prefix + gate] for prefix in prefixes if prefix + gate in fractions]
            matched.update(prefix + gate for prefix in prefixes)
            if len(seen) != len(prefixes):
                log(f"FAIL {level} gate {gate} has no monitor count")
                failed = True
                continue
            shares = [enabled / edges if edges else 0.0 for edges, enabled in seen]
            rows.append({"level": level, "gate": gate, "flops": flops, "enable": sum(shares) / len(shares),
                         "enable_max": max(shares), "edges": seen[0][0]})
    for path in sorted(set(fractions) - matched):
        log(f"FAIL monitor {path} has no gate in the netlists")
        failed = True

    Path(args.json).write_text(json.dumps({"gates": rows, "ungated": ungated, "flops": totals}, indent=2) + "\n")
    width = max(len(row["gate"]) for row in rows) if rows else 10
    rule = f"{'=' * 10}  {'=' * width}  {'=' * 6}  {'=' * 8}  {'=' * 8}"
    lines = [rule, f"{'Level':<10}  {'Gate':<{width}}  {'Flops':>6}  {'Enable':>8}  {'Highest':>8}", rule]
    for row in rows:
        lines.append(f"{row['level']:<10}  {row['gate']:<{width}}  {row['flops']:>6}  "
                     f"{100 * row['enable']:7.1f}%  {100 * row['enable_max']:7.1f}%")
    lines.append(rule)
    lines += ["", f"{'=' * 10}  {'=' * 32}  {'=' * 8}", f"{'Level':<10}  {'Unit':<32}  {'Ungated':>8}",
              f"{'=' * 10}  {'=' * 32}  {'=' * 8}"]
    for level, units in ungated.items():
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            lines.append(f"{level:<10}  {unit:<32}  {count:>8}")
        gated = totals[level] - sum(units.values())
        lines.append(f"{level:<10}  {'(gated / all flops)':<32}  {f'{gated}/{totals[level]}':>8}")
    lines.append(f"{'=' * 10}  {'=' * 32}  {'=' * 8}")
    text = "\n".join(lines) + "\n"
    Path(args.table).write_text(text)
    print(text)
    if failed:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
