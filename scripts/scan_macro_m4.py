# M4 scan of the macros' supply vias

import argparse
import bisect
import re
import sys

MIN_WIDTH = 0.024
END_SPACE = 0.040
SHOWN = 3
OPTIONS = {"SHAPE", "STYLE", "MASK", "WIDTH"}


class ScanError(Exception):
    pass


def statements(text):
    return [part.split() for part in text.split(";")]


def section(text, name):
    match = re.search(r"(?ms)^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (name, name), text)
    return match.group(1) if match else ""


# Read the macros' size and M4 supply bars, and the tech LEF's fixed vias, in microns.
def read_lefs(paths):
    macros = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            tokens = [line.split() for line in handle]
        macro = via = pin = None
        use = layer = None
        for words in tokens:
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "bars": []}
                macros[words[1]] = macro
            elif key == "VIA" and macro is None:
                via = {}
                vias[words[1]] = via
            elif key == "END" and len(words) > 1 and macro is not None and words[1] in macros:
                macro = None
            elif key == "END" and len(words) > 1 and via is not None and words[1] in vias:
                via = None
            elif key == "SIZE" and macro is not None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and macro is not None:
                pin, use = words[1], None
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "OBS":
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and via is not None:
                via.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif key == "RECT" and pin is not None and use in ("POWER", "GROUND") and layer == "M4":
                macro["bars"].append((pin, tuple(float(value) for value in words[1:5])))
    return macros, vias


# Place a box of a macro's LEF in the die by the instance's origin and orientation.
def place(box, origin, orientation, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "N":
        corners = (x0, y0, x1, y1)
    elif orientation == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise ScanError("orientation %s is not handled" % orientation)
    return (origin[0] + corners[0], origin[1] + corners[1], origin[0] + corners[2], origin[1] + corners[3])


# M4 of each via of the DEF's VIAS section, in DEF units around the via's origin.
def read_def_vias(text):
    vias = {}
    for words in statements(section(text, "VIAS")):
        if not words:
            continue
        if words[0] != "-":
            raise ScanError("unparsed via statement: %s" % " ".join(words[:8]))
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ScanError("unparsed via %s near '%s'" % (name, words[index]))
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                values = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                rects.append((layer, tuple(values[:4])))
                index += 11
                continue
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            fields[key] = words[index + 2:end]
            index = end
        if "VIARULE" in fields:
            rects = viarule_rects(name, fields)
        elif "POLYGON" in fields:
            raise ScanError("via %s has polygons, which the scan does not read" % name)
        vias[name] = [box for layer, box in rects if layer == "M4"]
    return vias


def viarule_rects(name, fields):
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    if unknown:
        raise ScanError("via %s has %s, which the scan does not read" % (name, ", ".join(sorted(unknown))))
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    rects = []
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        center_x, center_y = origin_x + offset_x, origin_y + offset_y
        rects.append((layer, (center_x - half_x - enclosure_x, center_y - half_y - enclosure_y,
                              center_x + half_x + enclosure_x, center_y + half_y + enclosure_y)))
    return rects


# Every via placed in the special nets: its name and location.
def read_special_vias(text):
    placed = []
    for words in statements(section(text, "SPECIALNETS")):
        if not words:
            continue
        if words[0] != "-":
            raise ScanError("unparsed special net statement: %s" % " ".join(words[:8]))
        net = words[1]
        wiring = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "SHIELD")]
        index = wiring[0] if wiring else len(words)
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                point = None
                index += 3 if word != "SHIELD" else 4
                continue
            if word == "(":
                values = words[index + 1:words.index(")", index)]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                index = words.index(")", index) + 1
                continue
            if word == "+" and words[index + 1] in OPTIONS:
                index += 3
                continue
            if word == "+" and words[index + 1] in ("VIA", "RECT", "POLYGON"):
                raise ScanError("%s shape in net %s, which the scan does not read" % (words[index + 1], net))
            if word == "+":
                point = None
                index += 1
                continue
            if word == "DO":
                raise ScanError("via array in net %s, which the scan does not read" % net)
            if point is not None and word not in ("(", ")"):
                placed.append((net, word, point))
            index += 1
    return placed


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan(def_path, lef_paths, masters):
    macros, tech_vias = read_lefs(lef_paths)
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = read_def_vias(text)
    for name, layers in tech_vias.items():
        vias.setdefault(name, [tuple(round(value * units) for value in box) for box in layers.get("M4", [])])

    # placed macros of the masters asked for
    instances = []
    for words in statements(section(text, "COMPONENTS")):
        if len(words) > 2 and words[0] == "-" and words[2] in masters:
            if "(" not in words:
                raise ScanError("macro %s is not placed" % words[1])
            start = words.index("(")
            origin = (int(words[start + 1]), int(words[start + 2]))
            instances.append((words[1], words[2], origin, words[start + 4]))
    if not instances:
        raise ScanError("no instance of %s in %s" % (", ".join(masters), def_path))

    # supply bars of each macro in the die, in DEF units
    bars = []
    for name, master, origin, orientation in instances:
        if master not in macros or not macros[master]["bars"]:
            raise ScanError("no M4 supply bar of %s in the LEFs" % master)
        size = macros[master]["size"]
        for pin, box in macros[master]["bars"]:
            x0, y0, x1, y1 = place(box, (origin[0] / units, origin[1] / units), orientation, size)
            bars.append((name, pin, (round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))))

    # index the bars by their row, then look up the M4 of every placed via
    rows = {}
    for bar in bars:
        rows.setdefault(bar[2][1], []).append(bar)
    starts = sorted(rows)
    tallest = max(bar[2][3] - bar[2][1] for bar in bars)
    min_width = round(MIN_WIDTH * units)
    end_space = round(END_SPACE * units)
    results = {name: {"bars": 0, "vias": 0, "sizes": {}, "hits": [], "full": 0, "ends": 0}
               for name, _, _, _ in instances}
    for name, _, _ in bars:
        results[name]["bars"] += 1
    for net, via, (x, y) in read_special_vias(text):
        if via not in vias:
            raise ScanError("via %s of net %s is not defined" % (via, net))
        for box in vias[via]:
            metal = (x + box[0], y + box[1], x + box[2], y + box[3])
            first = bisect.bisect_right(starts, metal[1] - tallest)
            last = bisect.bisect_left(starts, metal[3])
            for start in starts[first:last]:
                for inst, pin, bar in rows[start]:
                    if not overlap(metal, bar):
                        continue
                    result = results[inst]
                    result["vias"] += 1
                    width, height = metal[2] - metal[0], metal[3] - metal[1]
                    result["sizes"][(width, height)] = result["sizes"].get((width, height), 0) + 1
                    if height % min_width == 0 and (height // min_width) % 2 == 0:
                        result["hits"].append((via, pin, metal))
                        if height >= bar[3] - bar[1]:
                            result["full"] += 1
                    if metal[0] - bar[0] < end_space or bar[2] - metal[2] < end_space:
                        result["ends"] += 1
    return instances, results, units


def main():
    parser = argparse.ArgumentParser(description="M4 scan of the macros' supply vias")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="tech LEF and the macros' LEFs")
    parser.add_argument("--macros", nargs="+", required=True, metavar="MASTER")
    arguments = parser.parse_args()

    print("scan_macro_m4: %s" % arguments.def_file, flush=True)
    try:
        instances, results, units = scan(arguments.def_file, arguments.lef, arguments.macros)
    except (ScanError, OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print("scan_macro_m4: FAIL, %s" % error)
        sys.exit(2)

    # one line per macro, the via sizes on its bars below it
    total = 0
    for name, master, origin, orientation in sorted(instances):
        result = results[name]
        total += len(result["hits"])
        print("scan_macro_m4: %s (%s, %s at %.3f %.3f), %d bars, %d vias on them, %d with M4 of an even "
              "number of widths, %d of them as high as the bar, %d within %.0f nm of a bar end" % (
                  name, master, orientation, origin[0] / units, origin[1] / units, result["bars"],
                  result["vias"], len(result["hits"]), result["full"], result["ends"], END_SPACE * 1000))
        for (width, height), count in sorted(result["sizes"].items()):
            print("  M4 %4.0f x %3.0f nm %6d" % (width * 1000 / units, height * 1000 / units, count))
        for via, pin, metal in result["hits"][:SHOWN]:
            print("  at %s %s %.3f %.3f %.3f %.3f" % (pin, via, *(value / units for value in metal)))
        if result["bars"] and not result["vias"]:
            print("scan_macro_m4: FAIL, %s has no via on its bars" % name)
            total += 1

    print("scan_macro_m4: %s, %d macros, %d hits" % ("PASS" if total == 0 else "FAIL", len(instances), total))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
