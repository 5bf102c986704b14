# Clock gates of a netlist

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Graph, read_netlists  # noqa: E402

GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(SDF[HL]|DFF[HL]|ASYNC_DFF|DHL|DLL)x?\w*_ASAP7_75t_\w+$")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def reference(hierarchy, pin):
    """Give a testbench's name for a pin below dut, with the netlist's flattened names escaped."""
    parts = [part if IDENTIFIER.match(part) else f"\\{part} " for part in hierarchy]
    return "dut." + ".".join(parts) + f".{pin}"


def source_port(graph, net, limit=64):
    """Follow a net back through buffers; return (port, inverted) or (None, inverted) when no port drives it."""
    inverted = False
    for _ in range(limit):
        if net not in graph.driver:
            break
        name, _ = graph.driver[net]
        kind = graph.kind(name)
        if kind not in ("buffer", "inverter"):
            return None, inverted
        inverted ^= kind == "inverter"
        net = graph.net(name, "A")
    ports = [port for port, direction in graph.module.directions.items()
             if direction == "input" and graph.find(port) == net]
    return (ports[0] if ports else None), inverted


def level_gates(modules, top, prefix=()):
    """List every gate below TOP, each with its registers, its macros and the source of its test enable."""
    module = modules[top]
    graph = Graph(module, modules)
    gates = {}
    for cell, name, pins in module.instances:
        if GATE.match(cell):
            port, inverted = source_port(graph, graph.net(name, "SE")) if pins.get("SE") else (None, False)
            if pins.get("SE") and pins["SE"][0].startswith("'const"):
                port = pins["SE"][0]
            gates[name] = {"hierarchy": list(prefix) + [name], "cell": cell, "module": top,
                           "test_enable": port, "test_enable_inverted": inverted,
                           "registers": [], "macros": []}

    # sort every clocked cell under its gate
    blocks = []
    for cell, name, pins in module.instances:
        if cell in modules:
            blocks.append((cell, name))
            continue
        if REGISTER.match(cell) or GATE.match(cell):
            clock_pin, group = "CLK", "registers"
        elif "clk" in pins:
            clock_pin, group = "clk", "macros"
        else:
            continue
        net = graph.net(name, clock_pin)
        root = graph.clock_root(net, through_gates=False) if net is not None else None
        if root in gates and root != name:
            gates[root][group].append({"hierarchy": list(prefix) + [name], "cell": cell})

    found = list(gates.values())
    for cell, name in blocks:
        found += level_gates(modules, cell, tuple(prefix) + (name,))
    return found


def read_gates(netlists, top):
    return level_gates(read_netlists(netlists), top)


def output_pin(cell):
    return "QN" if cell.startswith(("SDF", "DFFHQN", "DFFLQN", "ASYNC")) else "Q"


def connect_pin(netlist, instance, path, pin, value):
    """Write a copy of NETLIST with PIN of INSTANCE connected to VALUE (empty leaves it open)."""
    text = open(netlist).read()
    name = f"\\{instance} " if not IDENTIFIER.match(instance) else f" {instance} "
    start = text.find(name)
    if start < 0:
        raise RuntimeError(f"instance {instance} not found in {netlist}")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise RuntimeError(f"instance {instance} has {count} {pin} connections in {netlist}")
    with open(path, "w") as output:
        output.write(text[:start] + statement + text[end:])
    return path


def tie_pin_low(netlist, instance, path, pin="SE"):
    """Write a copy of NETLIST with the SE pin of INSTANCE, or another pin, tied to 0."""
    return connect_pin(netlist, instance, path, pin, "1'b0")


def main():
    import argparse
    parser = argparse.ArgumentParser(description="List the clock gates of a netlist, or tie one's SE low in a copy.")
    parser.add_argument("--netlist", action="append", required=True, help="the level's own netlist first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tie", metavar="COPY", help="write a copy of the first netlist with the first gate's SE at 0")
    args = parser.parse_args()

    gates = read_gates(args.netlist, args.top)
    for gate in gates:
        print(f"clock_gates: {'/'.join(gate['hierarchy'])} SE from {gate['test_enable'] or 'logic'}, "
              f"{len(gate['registers'])} registers, {len(gate['macros'])} macros")
    print(f"clock_gates: {len(gates)} gates below {args.top}")
    if args.tie:
        own = [gate for gate in gates if len(gate["hierarchy"]) == 1]
        if not own:
            print(f"clock_gates: FAIL {args.top} has no gate of its own")
            return 1
        name = own[0]["hierarchy"][0]
        tie_pin_low(args.netlist[0], name, args.tie)
        print(f"clock_gates: {args.tie} has the SE of {name} tied to 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
