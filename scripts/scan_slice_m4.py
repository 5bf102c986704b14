# M4 scan of the slice copies

import sys

import klayout.db as db

USAGE = "usage: scan_slice_m4.py GDS [TOP_CELL [SLICE_CELL]]"
M4 = (40, 0)
MIN_WIDTH = 0.024
END_SPACE = 0.040
BAND = 5.0
SHOWN = 3
ORIENTATIONS = {"r0": "R0", "m90": "MY", "m0": "MX", "r180": "R180"}


def side_of(box, outline):
    sides = {
        "west": box.left - outline.left,
        "east": outline.right - box.right,
        "south": box.bottom - outline.bottom,
        "north": outline.top - box.top,
    }
    side = min(sides, key=sides.get)
    return side if sides[side] <= BAND else "inside"


def scan_copy(layout, top, layer, instance):
    outline = instance.dbbox()
    area = outline.enlarged(1.0, 1.0)
    shapes = top.begin_shapes_rec_touching(layer, area)
    metal = db.Region(shapes)
    metal &= db.Region(area.to_itype(layout.dbu))
    metal.merge()

    # Vertical edges of narrow M4 whose length is an even multiple of the minimum width
    # (M4.W.3), and horizontal gaps under the end spacing (M4.S.2).
    narrow = metal.width_check(round(0.481 / layout.dbu), False, db.Metrics.Projection)
    edges = narrow.edges().with_angle(90, False)
    lengths = [round(2 * k * MIN_WIDTH / layout.dbu) for k in range(1, 11)]
    even = db.Edges()
    for length in lengths:
        even += edges.with_length(length, False)
    gaps = metal.space_check(round(END_SPACE / layout.dbu), False, db.Metrics.Projection)
    gaps = gaps.first_edges().with_angle(90, False)

    found = []
    for rule, hits in (("M4.W.3", even), ("M4.S.2", gaps)):
        for edge in hits.each():
            box = edge.bbox().to_dtype(layout.dbu)
            found.append((rule, side_of(box, outline), box))
    return metal.count(), found


def main():
    if len(sys.argv) < 2 or len(sys.argv) > 4:
        sys.exit(USAGE)
    gds = sys.argv[1]
    top_name = sys.argv[2] if len(sys.argv) > 2 else "pmsc_top"
    slice_name = sys.argv[3] if len(sys.argv) > 3 else "pmsc_slice"

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    slice_cell = layout.cell(slice_name)
    layer = layout.find_layer(*M4)
    if top is None or slice_cell is None or layer is None:
        print("scan_slice_m4: FAIL, %s lacks cell %s, cell %s or layer M4" % (gds, top_name, slice_name))
        sys.exit(2)
    copies = [instance for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index()]
    if not copies:
        print("scan_slice_m4: FAIL, no copy of %s in %s" % (slice_name, top_name))
        sys.exit(2)

    # scan each copy with the top's own M4 up to a micron around it
    total = 0
    for instance in sorted(copies, key=lambda item: (-item.dbbox().bottom, item.dbbox().left)):
        outline = instance.dbbox()
        rotation = instance.dcplx_trans.to_s().split()[0]
        orientation = ORIENTATIONS.get(rotation, rotation)
        shapes, found = scan_copy(layout, top, layer, instance)
        total += len(found)
        counts = {}
        for rule, side, _ in found:
            counts[(rule, side)] = counts.get((rule, side), 0) + 1
        print("scan_slice_m4: copy at %.3f %.3f %.3f %.3f (%s), %d M4 polygons, %d hits" % (
            outline.left, outline.bottom, outline.right, outline.top, orientation, shapes, len(found)),
            flush=True)
        for rule, side in sorted(counts):
            print("  %-7s %-6s %6d" % (rule, side, counts[(rule, side)]))
        for rule, side, box in found[:SHOWN]:
            print("  at %s %.3f %.3f %.3f %.3f" % (rule, box.left, box.bottom, box.right, box.top))

    print("scan_slice_m4: %s, %d copies, %d hits" % ("PASS" if total == 0 else "FAIL", len(copies), total))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
