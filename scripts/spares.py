#!/usr/bin/env python3
# Spare cell count and coverage
import argparse
import collections
import re
import sys

GATE_INPUTS = {"A", "B", "A1", "A2", "B1", "B2"}
FLOP_TIED = {"D", "SI", "SE"}


def fail_parse(path, number, line):
    sys.exit(f"spares: {path}:{number}: unparsed line: {line.rstrip()}")


def read_manifest(path):
    spares = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            fields = line.split()
            if len(fields) == 3 and fields[2] != "dff":
                spares[fields[0]] = (fields[1], fields[2], "")
            elif len(fields) == 4 and fields[2] == "dff":
                spares[fields[0]] = (fields[1], "dff", fields[3])
            else:
                fail_parse(path, number, line)
    if not spares:
        sys.exit(f"spares: {path}: no spare listed")
    return spares


def read_dump(path):
    dump = {"spares": {}, "clocks": {}, "tienets": {}, "cells": [], "database": None}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind.startswith("database "):
                dump["database"] = kind.split(" ", 1)[1]
            elif kind == "spare" and len(fields) == 9:
                name, master, x, y, orient, status, dont_touch, pins = fields[1:]
                pin_nets = {}
                for pin in pins.split():
                    if "=" not in pin:
                        fail_parse(path, number, line)
                    pin_name, net = pin.split("=", 1)
                    pin_nets[pin_name] = net
                dump["spares"][name] = {"master": master, "place": (int(x), int(y)), "orient": orient,
                                        "status": status, "dont_touch": dont_touch == "1", "pins": pin_nets}
            elif kind == "clock" and len(fields) == 6:
                dump["clocks"][fields[1]] = (fields[2], fields[3], fields[4], int(fields[5]))
            elif kind == "tienet" and len(fields) == 3:
                dump["tienets"][fields[1]] = fields[2].split()
            elif kind == "cell" and len(fields) == 5:
                dump["cells"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                fail_parse(path, number, line)
    if not ended or dump["database"] is None:
        sys.exit(f"spares: {path}: incomplete dump")
    return dump


def group_of(name):
    match = re.match(r"(spare_g\d+)_", name)
    return match.group(1) if match else None


def check_connections(dump, manifest, stage, clocked):
    """Every spare input on its group's tie net, outputs open, flops on an ungated clock."""
    errors = []
    for name, spare in sorted(dump["spares"].items()):
        if name not in manifest:
            continue
        master, kind, clock = manifest[name]
        low = f"{group_of(name)}_lo"
        for pin, net in sorted(spare["pins"].items()):
            if kind == "tie":
                expected = low if pin == "L" else None
            elif kind == "dff":
                expected = low if pin in FLOP_TIED else ("-" if pin == "QN" else None)
            else:
                expected = low if pin in GATE_INPUTS else ("-" if pin == "Y" else None)
            if pin == "CLK" and kind == "dff":
                continue
            if expected is None:
                errors.append(f"{stage}: {name}/{pin} is an unknown pin of {master}")
            elif net != expected:
                errors.append(f"{stage}: {name}/{pin} is on {net}, not {expected}")
        if kind != "dff" and not spare["dont_touch"]:
            errors.append(f"{stage}: {name} is not dont_touch")
        if kind == "dff":
            source = dump["clocks"].get(name)
            if source is None:
                errors.append(f"{stage}: {name} has no clock")
                continue
            net, how, origin, stages = source
            if how != "port" or origin != clock:
                errors.append(f"{stage}: {name} is clocked through {how} {origin}, not from port {clock} "
                              f"by buffers and inverters alone")
            elif clocked and stages == 0:
                errors.append(f"{stage}: {name} hangs on the {clock} port's net, not on a leaf of its tree")
    for net, members in sorted(dump["tienets"].items()):
        group = net[:-3] if net.endswith("_lo") else None
        for member in members:
            instance = member.rsplit("/", 1)[0]
            if group is None or group_of(instance) != group:
                errors.append(f"{stage}: tie net {net} reaches {member}")
    return errors


def count(args):
    manifest = read_manifest(args.manifest)
    reference = read_dump(args.reference)
    by_type = collections.Counter(kind if kind != "dff" else f"dff {clock}"
                                  for _, kind, clock in manifest.values())
    print(f"spares: {len(manifest)} spare cells in the list, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(by_type.items())))
    failed = 0
    for path in args.dumps:
        dump = read_dump(path)
        stage = path.rsplit("/", 1)[-1].replace(".spares", "")
        clocked = stage >= "4"
        errors = []
        missing = sorted(set(manifest) - set(dump["spares"]))
        extra = sorted(set(dump["spares"]) - set(manifest))
        errors += [f"{stage}: {name} is missing" for name in missing]
        errors += [f"{stage}: {name} is not in the list" for name in extra]
        moved = 0
        for name, spare in sorted(dump["spares"].items()):
            if name not in manifest:
                continue
            if spare["master"] != manifest[name][0]:
                errors.append(f"{stage}: {name} is {spare['master']}, not {manifest[name][0]}")
            held = reference["spares"].get(name)
            if args.held and held is not None and stage >= args.held:
                if spare["place"] != held["place"] or spare["orient"] != held["orient"]:
                    moved += 1
                    errors.append(f"{stage}: {name} moved from {held['place']} {held['orient']} "
                                  f"to {spare['place']} {spare['orient']}")
        errors += check_connections(dump, manifest, stage, clocked)
        found = collections.Counter(manifest[name][1] for name in dump["spares"] if name in manifest)
        summary = ", ".join(f"{found[kind]} {kind}" for kind in sorted(found))
        held_text = f", {len(dump['spares']) - moved} in place" if args.held and stage >= args.held else ""
        if errors:
            failed += 1
            for error in errors[:20]:
                print(f"spares: FAIL {error}")
            if len(errors) > 20:
                print(f"spares: FAIL {stage}: {len(errors) - 20} more")
            print(f"spares: FAIL {stage}: {summary}{held_text}")
        else:
            print(f"spares: PASS {stage}: {summary}{held_text}")
    if failed:
        print(f"spares: FAIL {failed} of {len(args.dumps)} stages")
        sys.exit(1)
    print(f"spares: PASS every spare in {len(args.dumps)} stages")


def coverage(args):
    manifest = read_manifest(args.manifest)
    dump = read_dump(args.dump)
    if not dump["cells"]:
        sys.exit(f"spares: {args.dump} lists no cell")
    dbu = args.dbu
    limit = args.limit * dbu
    bucket = limit
    kinds = sorted({kind for _, kind, _ in manifest.values() if kind != "tie"})
    grid = {kind: collections.defaultdict(list) for kind in kinds}

    # Distances run between cell centres, a spare's taken from its cell line.
    centers = {name: (x, y) for name, _, x, y in dump["cells"]}
    placed = {}
    for name, spare in dump["spares"].items():
        if name not in manifest or manifest[name][1] == "tie":
            continue
        kind = manifest[name][1]
        x, y = centers.get(name, spare["place"])
        placed[name] = (kind, x, y)
        grid[kind][(x // bucket, y // bucket)].append((x, y, name))
    missing_kinds = [kind for kind in kinds if not grid[kind]]
    if missing_kinds:
        print(f"spares: FAIL no placed spare of {', '.join(missing_kinds)}")
        sys.exit(1)

    worst = {kind: (-1, None) for kind in kinds}
    over = collections.Counter()
    examples = {}
    for name, master, x, y in dump["cells"]:
        key = (x // bucket, y // bucket)
        for kind in kinds:
            best = None
            cells = grid[kind]
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for sx, sy, _ in cells.get((key[0] + dx, key[1] + dy), ()):
                        distance = abs(sx - x) + abs(sy - y)
                        if best is None or distance < best:
                            best = distance
            if best is None or best > limit:
                over[kind] += 1
                examples.setdefault(kind, (name, master, x, y))
                best = min(abs(sx - x) + abs(sy - y) for entries in cells.values() for sx, sy, _ in entries)
            if best > worst[kind][0]:
                worst[kind] = (best, name)

    print(f"spares: {len(dump['cells'])} placed standard cells, limit {args.limit:g} um (Manhattan, centre to centre)")
    print(f"{'type':8} {'spares':>6} {'worst um':>9}  worst cell")
    for kind in kinds:
        spares = sum(len(entries) for entries in grid[kind].values())
        distance, name = worst[kind]
        print(f"{kind:8} {spares:6d} {distance / dbu:9.2f}  {name}")

    if args.near:
        members = [(x, y) for name, _, x, y in dump["cells"] if name.startswith(args.near + ".")]
        if not members:
            print(f"spares: FAIL no cell under {args.near}")
            sys.exit(1)
        cx = sum(x for x, _ in members) / len(members)
        cy = sum(y for _, y in members) / len(members)
        print(f"\nspares nearest {args.near} (centre {cx / dbu:.1f}, {cy / dbu:.1f} um, {len(members)} cells)")
        print(f"{'type':12} {'spare':26} {'um':>6}")
        for kind in kinds:
            for clock in sorted({manifest[name][2] for name, (k, _, _) in placed.items() if k == kind}):
                entries = [(abs(x - cx) + abs(y - cy), name)
                           for name, (k, x, y) in placed.items() if k == kind and manifest[name][2] == clock]
                label = f"{kind} {clock}".strip()
                for distance, name in sorted(entries)[:args.list]:
                    print(f"{label:12} {name:26} {distance / dbu:6.1f}")

    if over:
        for kind in kinds:
            if over[kind]:
                name, master, x, y = examples[kind]
                print(f"spares: FAIL {over[kind]} cells farther than {args.limit:g} um from a {kind} spare, "
                      f"first {name} ({master}) at ({x / dbu:.2f}, {y / dbu:.2f})")
        sys.exit(1)
    print(f"spares: PASS every placed standard cell within {args.limit:g} um of a spare of each type")


def main():
    parser = argparse.ArgumentParser(description="spare cell count and coverage")
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count")
    counting.add_argument("--manifest", required=True)
    counting.add_argument("--reference", required=True, help="dump of the stage that legalized the spares")
    counting.add_argument("--held", default="", help="first stage from which no spare may move")
    counting.add_argument("dumps", nargs="+")
    covering = commands.add_parser("coverage")
    covering.add_argument("--manifest", required=True)
    covering.add_argument("--dump", required=True)
    covering.add_argument("--limit", type=float, default=20.0)
    covering.add_argument("--dbu", type=int, default=1000)
    covering.add_argument("--near", default="")
    covering.add_argument("--list", type=int, default=3)
    args = parser.parse_args()
    if args.command == "count":
        count(args)
    else:
        coverage(args)


if __name__ == "__main__":
    main()
