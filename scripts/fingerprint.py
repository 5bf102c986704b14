#!/usr/bin/env python3
# Layout fingerprint, layer by layer

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
NAMED_INSTANCES = 5


def log(message):
    print(f"fingerprint: {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def digest(records):
    hasher = hashlib.sha256()
    for record in records:
        hasher.update(record.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def box_text(x1, y1, x2, y2):
    return f"{x1} {y1} {x2} {y2}"


# layout reading

def odb_to_def(odb_path, db_tool, def_path):
    # The layout tool writes a newer database schema than OpenROAD's own reader takes, so the
    # tool itself turns the .odb into DEF, which OpenROAD reads back with the LEFs.
    environment = dict(os.environ, FINGERPRINT_ODB=odb_path, FINGERPRINT_DEF=def_path)
    command = db_tool.split() + [os.path.join(SCRIPT_DIR, "fingerprint_def.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, stdin=subprocess.DEVNULL)
    except OSError as error:
        fail(f"could not run {command[0]}: {error}")
    if result.returncode != 0 or not os.path.isfile(def_path):
        print(result.stdout[-3000:])
        fail(f"could not write DEF from {odb_path} (exit {result.returncode})")


def def_section_counts(def_path):
    counts = {}
    pattern = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;")
    with open(def_path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def read_layout(lefs, def_path):
    import odb

    db = odb.dbDatabase.create()
    for index, lef in enumerate(lefs):
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        library = odb.read_lef(db, lef)
        if db.getTech() is None or (index > 0 and library is None):
            fail(f"could not read LEF {lef}")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        fail(f"could not read DEF {def_path}")
    block = chip.getBlock()

    # check that nothing was dropped on the way in
    expected = def_section_counts(def_path)
    special_nets = sum(1 for net in block.getNets() if net.isSpecial())
    found = {"COMPONENTS": len(block.getInsts()), "PINS": len(block.getBTerms()),
             "NETS": len(block.getNets()) - special_nets, "SPECIALNETS": special_nets}
    for section, count in expected.items():
        if found[section] != count:
            fail(f"{section} in {def_path}: {count} in the file, {found[section]} read")
    return db, block


# records of each layer

def via_shapes(via, cache):
    key = (type(via).__name__, via.getName())
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes()]
    return cache[key]


# A via adds each of its cut shapes to its cut layer and its enclosures to the metal layers
# above and below, all placed at the via's origin.
def add_via(layers, owner, kind, via, x, y, cache):
    name = via.getName()
    for layer, x1, y1, x2, y2 in via_shapes(via, cache):
        layers[layer].append(f"{owner} {kind} {name} {box_text(x + x1, y + y1, x + x2, y + y2)}")


def collect(block):
    import odb

    layers = collections.defaultdict(list)
    via_cache = {}

    # routed wires of every net
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            iterator = odb.dbWirePathItr()
            iterator.begin(wire)
            while iterator.getNextPath(path):
                while iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        add_via(layers, name, "routed", via, x, y, via_cache)
                    else:
                        layers[shape.getTechLayer().getName()].append(
                            f"{name} routed wire {box_text(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())}")

        # special wires, the power grid among them
        for special_wire in net.getSWires():
            for box in special_wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    add_via(layers, name, "special", via, x, y, via_cache)
                else:
                    layers[box.getTechLayer().getName()].append(
                        f"{name} special wire {box_text(box.xMin(), box.yMin(), box.xMax(), box.yMax())}")

    # block pins
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layers[box.getTechLayer().getName()].append(
                    f"{term.getName()} pin shape {box_text(box.xMin(), box.yMin(), box.xMax(), box.yMax())}")

    # metal fill
    for fill in block.getFills():
        rect = fill.getRect()
        layers[fill.getTechLayer().getName()].append(
            f"- fill shape {box_text(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())}")
    return layers


def instance_records(block):
    records = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        records.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
    records.sort()
    return records


def write_fingerprint(args):
    started = time.time()
    with tempfile.TemporaryDirectory(prefix="fingerprint_") as work:
        if args.odb:
            if not os.path.isfile(args.odb):
                fail(f"no layout {args.odb}")
            def_path = os.path.join(work, "layout.def")
            odb_to_def(args.odb, args.db_tool, def_path)
            source = os.path.basename(args.odb)
        else:
            def_path = args.def_file
            source = os.path.basename(args.def_file)
        log(f"reading {source}")
        db, block = read_layout(args.lef, def_path)
    read_seconds = time.time() - started

    instances = instance_records(block)
    masters = collections.defaultdict(list)
    for record in instances:
        masters[record.split(" ", 2)[1]].append(record)
    layers = collect(block)

    # routing and cut layers in the technology's order, empty ones too
    tech_order = [layer.getName() for layer in db.getTech().getLayers()
                  if layer.getType() in ("ROUTING", "CUT")]
    names = tech_order + sorted(set(layers) - set(tech_order))

    lines = ["# layout fingerprint: each layer with its record count and the sha256 of its sorted records",
             f"design {block.getName()}", f"source {source}",
             f"dbu {block.getDbUnitsPerMicron()}",
             f"layer base instances {len(instances)} {digest(instances)}"]
    for name in names:
        records = sorted(layers.get(name, []))
        lines.append(f"layer {name} shapes {len(records)} {digest(records)}")
    for name in sorted(masters):
        lines.append(f"master {name} {len(masters[name])} {digest(masters[name])}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # instance list beside the record, so that a compare can name what moved
    with open(instances_path(args.out), "wb") as raw, \
            gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
        stream.write(("\n".join(instances) + "\n").encode())

    shapes = sum(len(records) for records in layers.values())
    used = sum(1 for name in names if layers.get(name))
    log(f"{block.getName()}: {len(instances)} instances, {len(masters)} masters, "
        f"{shapes} shapes on {used} of {len(names)} layers")
    log(f"wrote {args.out} in {time.time() - started:.1f} s (reading {read_seconds:.1f} s)")


# comparison

def instances_path(fingerprint_path):
    stem = fingerprint_path[:-4] if fingerprint_path.endswith(".txt") else fingerprint_path
    return stem + ".instances.gz"


LAYER_LINE = re.compile(r"layer (\S+) (instances|shapes) (\d+) ([0-9a-f]{64})$")
MASTER_LINE = re.compile(r"master (\S+) (\d+) ([0-9a-f]{64})$")
FIELD_LINE = re.compile(r"(design|source|dbu) (\S+)$")


def read_fingerprint(path):
    if not os.path.isfile(path):
        fail(f"no fingerprint {path}")
    result = {"layers": {}, "masters": {}, "order": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            layer, master, field = LAYER_LINE.match(text), MASTER_LINE.match(text), FIELD_LINE.match(text)
            if layer and (layer.group(1) == "base") == (layer.group(2) == "instances"):
                result["layers"][layer.group(1)] = (int(layer.group(3)), layer.group(4))
                result["order"].append(layer.group(1))
            elif master:
                result["masters"][master.group(1)] = (int(master.group(2)), master.group(3))
            elif field:
                result[field.group(1)] = field.group(2)
            else:
                fail(f"{path}:{number}: unparsed line {text!r}")
    for needed in ("design", "source", "dbu"):
        if needed not in result:
            fail(f"{path}: no {needed} line")
    if "base" not in result["layers"]:
        fail(f"{path}: no base layer")
    return result


def read_instances(fingerprint_path):
    path = instances_path(fingerprint_path)
    if not os.path.isfile(path):
        return None
    with gzip.open(path, "rt") as stream:
        return {line.split(" ", 1)[0]: line.rstrip("\n") for line in stream if line.strip()}


def name_instances(path_a, path_b):
    first, second = read_instances(path_a), read_instances(path_b)
    if first is None or second is None:
        log("  no instance lists beside both fingerprints, so no instance is named")
        return
    changed = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
    log(f"  instances that differ: {len(changed)}")
    for name in changed[:NAMED_INSTANCES]:
        log(f"    A: {first.get(name, name + ' absent')}")
        log(f"    B: {second.get(name, name + ' absent')}")


def compare(args):
    first, second = read_fingerprint(args.first), read_fingerprint(args.second)
    log(f"compare A {args.first} ({first.get('source')}) with B {args.second} ({second.get('source')})")
    differing = []
    if first["design"] != second["design"]:
        log(f"  design differs: {first['design']} and {second['design']}")
        differing.append("design")

    names = first["order"] + [name for name in second["order"] if name not in first["layers"]]
    for name in names:
        a, b = first["layers"].get(name), second["layers"].get(name)
        unit = "instances" if name == "base" else "shapes"
        if a == b:
            log(f"  {name:6} same     {a[0]} {unit}")
            continue
        differing.append(name)
        counts = f"{a[0] if a else 'absent'} / {b[0] if b else 'absent'}"
        log(f"  {name:6} differs  {counts} {unit}")

    if "base" in differing:
        masters = sorted(set(first["masters"]) | set(second["masters"]))
        changed = [name for name in masters if first["masters"].get(name) != second["masters"].get(name)]
        for name in changed:
            a, b = first["masters"].get(name, (0, "")), second["masters"].get(name, (0, ""))
            log(f"  master {name} differs: {a[0]} / {b[0]} instances")
        name_instances(args.first, args.second)

    if differing:
        log(f"FAIL, layers differ: {' '.join(differing)}")
        sys.exit(1)
    log(f"PASS, {len(names)} layers same")


def main():
    parser = argparse.ArgumentParser(description="Layout fingerprint, layer by layer")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="fingerprint one layout (run in openroad -python)")
    layout = write.add_mutually_exclusive_group(required=True)
    layout.add_argument("--odb", help="layout database")
    layout.add_argument("--def", dest="def_file", help="layout as DEF")
    write.add_argument("--db-tool", help="command that runs the DEF export script on the database")
    write.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    write.add_argument("--out", required=True, help="fingerprint file")
    check = commands.add_parser("compare", help="compare two fingerprints, layer by layer")
    check.add_argument("first")
    check.add_argument("second")
    args = parser.parse_args()

    if args.command == "write":
        if args.odb and not args.db_tool:
            parser.error("--odb needs --db-tool")
        write_fingerprint(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
