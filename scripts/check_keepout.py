#!/usr/bin/env python3
# Slice layout in the keep-out

import argparse
import sys

import klayout.db as db

# routing and via layers, as the GDS numbers them; the slice routes up to M6, so M7 and V6 may
# be absent
OPTIONAL = {"M7", "V6"}
LAYERS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
    "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65,
}
SHOWN = 3


def read_squares(path):
    squares = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                name = fields[0]
                x0, y0, x1, y1 = map(float, fields[1:])
            except ValueError:
                sys.exit(f"check_keepout: {path}:{number}: unparsed line")
            if x1 <= x0 or y1 <= y0:
                sys.exit(f"check_keepout: {path}:{number}: empty square")
            squares.append((name, db.DBox(x0, y0, x1, y1)))
    if not squares:
        sys.exit(f"check_keepout: {path}: no square")
    return squares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="pmsc_slice")
    parser.add_argument("--squares", required=True)
    args = parser.parse_args()

    squares = read_squares(args.squares)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"check_keepout: no cell {args.cell} in {args.gds}")
    layers = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            if name in OPTIONAL:
                print(f"check_keepout: no {name} ({number}/0) in the layout")
                continue
            sys.exit(f"check_keepout: no {name} ({number}/0) in {args.gds}")
        layers[name] = index
    print(f"check_keepout: {args.gds}, cell {args.cell}")

    failed = 0
    for name, square in squares:
        box = square.to_itype(layout.dbu)

        # cells whose outline reaches into the square
        cells = [inst for inst in cell.each_inst() if inst.bbox().overlaps(box)]
        names = [layout.cell(inst.cell_index).name for inst in cells[:SHOWN]]

        # wire and via shapes with area inside the square
        region = db.Region(box)
        shapes = {}
        for layer, index in layers.items():
            inside = db.Region(cell.begin_shapes_rec_touching(index, box)) & region
            inside.merge()
            if not inside.is_empty():
                shapes[layer] = inside.count()

        ok = not cells and not shapes
        failed += not ok
        status = "PASS" if ok else "FAIL"
        print(f"check_keepout: {status} {name}: square {square.left:.3f} {square.bottom:.3f} "
              f"{square.right:.3f} {square.top:.3f}, {len(cells)} cells {names}, "
              f"shapes {shapes if shapes else 'none'}")

    print(f"check_keepout: {len(squares) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
