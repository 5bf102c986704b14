# DRC of layout windows

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BORDER = 0.1


# Run a copy of the deck with the thread count of THREADS, where it asks for eight, and flat,
# where it runs hierarchically and reports a marker in a cell once for all of its placements.
def deck_copy(out_dir, threads):
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")
    with open(source) as handle:
        text = handle.read()
    text, threads_found = re.subn(r"(?m)^threads\(\d+\)", "threads(%d)" % threads, text)
    text, deep_found = re.subn(r"(?m)^deep$", "flat", text)
    if threads_found != 1 or deep_found != 1:
        sys.exit("drc_windows: the deck's thread count or mode was not found in %s" % source)
    path = os.path.join(out_dir, "asap7.lydrc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Copy the window's shapes flat, clipped at its edges, layer by layer.
def clip(layout, top, name, box, out_dir):
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    target = clipped.create_cell(top.name)
    area = db.Region(box.to_itype(layout.dbu))
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_touching(layer, box))
        target.shapes(clipped.layer(layout.get_info(layer))).insert(shapes & area)
    path = os.path.join(out_dir, name + ".gds")
    clipped.write(path)
    return path


# Count the markers of each rule, apart from those within BORDER of the window's edge, which
# the clip can make.
def count_markers(report, box):
    inner = box.enlarged(-BORDER, -BORDER)
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category").strip("'")
        text = item.findtext("values/value") or ""
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
        marker = db.DBox()
        for x, y in zip(numbers[0::2], numbers[1::2]):
            marker += db.DPoint(x, y)
        inside, border = counts.get(category, (0, 0))
        if inner.contains(marker.p1) and inner.contains(marker.p2):
            inside += 1
        else:
            border += 1
        counts[category] = (inside, border)
    return counts


def main():
    parser = argparse.ArgumentParser(description="DRC of layout windows")
    parser.add_argument("gds")
    parser.add_argument("top_cell")
    parser.add_argument("out_dir")
    parser.add_argument("windows", nargs="+", metavar="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--fail-on", default="", metavar="RULE,RULE",
                        help="rules whose markers in any window fail the run")
    arguments = parser.parse_args()
    gds, top_name, out_dir = arguments.gds, arguments.top_cell, arguments.out_dir
    judged = [rule for rule in arguments.fail_on.split(",") if rule]
    threads = int(os.environ.get("THREADS", "2"))
    os.makedirs(out_dir, exist_ok=True)
    deck = deck_copy(out_dir, threads)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("drc_windows: no cell %s in %s" % (top_name, gds))

    failed = 0
    judged_markers = 0
    for spec in arguments.windows:
        name, corners = spec.split("=")
        x0, y0, x1, y1 = (float(value) for value in corners.split(","))
        box = db.DBox(x0, y0, x1, y1)
        window_gds = clip(layout, top, name, box, out_dir)
        report = os.path.join(out_dir, name + ".lyrdb")
        if os.path.exists(report):
            os.remove(report)

        # run the deck on the window
        print("drc_windows: %s at %.3f %.3f %.3f %.3f" % (name, x0, y0, x1, y1), flush=True)
        with open(os.path.join(out_dir, name + ".log"), "w") as log:
            result = subprocess.run(
                ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + window_gds,
                 "-rd", "report_file=" + report],
                stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(report):
            print("drc_windows: %s FAILED, exit %d, see %s.log" % (name, result.returncode, name))
            failed += 1
            continue

        counts = count_markers(report, box)
        total = sum(inside + border for inside, border in counts.values())
        print("drc_windows: %s %d markers (rule, inside, at the window's edge)" % (name, total))
        for rule in sorted(counts):
            inside, border = counts[rule]
            print("  %-22s %6d %6d" % (rule, inside, border))
            if rule in judged:
                judged_markers += inside + border

    if failed:
        print("drc_windows: FAIL, %d windows did not run" % failed)
        sys.exit(1)
    if judged:
        verdict = "FAIL" if judged_markers else "PASS"
        print("drc_windows: %s, %d markers of %s" % (verdict, judged_markers, ", ".join(judged)))
        sys.exit(1 if judged_markers else 0)


if __name__ == "__main__":
    main()
