#!/usr/bin/env python3
"""Smallest 4:3 top die for each arrangement of slices and macros."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM_LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/lef'


def log(message):
    print(f"aspect_table: {message}", flush=True)


def read_macro(path):
    """Size of the macro in a LEF, and the edge and layers that its signal pins lie on."""
    text = Path(path).read_text()
    name = re.search(r'^MACRO\s+(\S+)', text, re.M)
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.M)
    if not name or not size:
        sys.exit(f"aspect_table: no MACRO or SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    # collect the shapes of every pin but the supplies
    edges = set()
    layers = set()
    pins = 0
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        if re.search(r'USE\s+(POWER|GROUND)', pin.group(2)):
            continue
        pins += 1
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r'\s*LAYER\s+(\S+)', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)', line)
            if not found:
                continue
            x0, y0, x1, y1 = map(float, found.groups())
            layers.add(layer)
            touches = [edge for edge, on in (('west', x0 <= 0.0), ('east', x1 >= width),
                                             ('south', y0 <= 0.0), ('north', y1 >= height)) if on]
            if not touches:
                sys.exit(f"aspect_table: pin {pin.group(1)} of {path} touches no edge")
            edges.update(touches)
    if not pins:
        sys.exit(f"aspect_table: no signal pins in {path}")
    return {'name': name.group(1), 'width': width, 'height': height, 'pins': pins,
            'edges': sorted(edges), 'layers': sorted(layers)}


def snap(value, step):
    return step * math.ceil(value / step - 1e-6)


def die_for(core_width, core_height, ratio, args):
    """Smallest die of at least this core whose width over height is ratio, on sites and rows."""
    margin = 2 * args.margin
    width = snap(core_width, args.site) + margin
    height = snap(core_height, args.row) + margin
    if width / height < ratio:
        width = snap(height * ratio - margin, args.site) + margin
    else:
        height = snap(width / ratio - margin, args.row) + margin
    return width, height


def utilization(width, height, args):
    # The cells and SRAMs stay as built, and the taps grow with the rows of the region.
    core = (width - 2 * args.margin) * (height - 2 * args.margin)
    region = core - args.taken
    used = args.used - args.taps + args.taps * region / args.region
    return 100.0 * used / region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table-lef', default=str(PLATFORM_LEF / 'fakeram7_64x256.lef'))
    parser.add_argument('--staging-lef', default=str(PLATFORM_LEF / 'fakeram_256x128.lef'))
    parser.add_argument('--slice', nargs=2, type=float, default=[122.04, 81.00], metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--channels', nargs=2, type=float, default=[6.984, 7.000], metavar=('VERTICAL', 'HORIZONTAL'),
                        help='measured width of the vertical and the horizontal channel')
    parser.add_argument('--strips', nargs=2, type=float, default=[8.1, 7.56], metavar=('NORTH', 'SOUTH'))
    parser.add_argument('--table-gap', type=float, default=10.75, help='logic gap at the mode table\'s pin edge')
    parser.add_argument('--staging-gap', type=float, default=10.56, help='logic gap between the staging pin edges')
    parser.add_argument('--track-slack', type=float, default=0.5, help='width that lets the slices move onto tracks')
    parser.add_argument('--halo', type=float, default=1.08, help='row halo where a macro meets rows without a gap')
    parser.add_argument('--margin', type=float, default=1.08, help='core to die edge')
    parser.add_argument('--site', type=float, default=0.054)
    parser.add_argument('--row', type=float, default=0.27)
    parser.add_argument('--used', type=float, default=7510.0, help='cells, taps and SRAMs of the top, um2')
    parser.add_argument('--taps', type=float, default=82.6, help='taps among the used area, um2')
    parser.add_argument('--region', type=float, default=14539.0, help='region that the used area stands in, um2')
    parser.add_argument('--taken', type=float, default=40051.0, help='slices and keep-out cross, um2')
    parser.add_argument('--goal', type=float, default=55650.0, help='outline goal, um2')
    parser.add_argument('--aspect', default='4:3')
    parser.add_argument('--band', type=float, default=10.0, help='percent of the ratio either way')
    parser.add_argument('--out', required=True, help='reStructuredText table')
    args = parser.parse_args()

    ratio = float(args.aspect.split(':')[0]) / float(args.aspect.split(':')[1])
    band_edges = (ratio * (1 - args.band / 100), ratio * (1 + args.band / 100))
    table = read_macro(args.table_lef)
    staging = read_macro(args.staging_lef)
    for macro in (table, staging):
        log(f"{macro['name']} {macro['width']:.3f} x {macro['height']:.3f} um, {macro['pins']} signal pins "
            f"on the {' and '.join(macro['edges'])} edge, layers {' '.join(macro['layers'])}")
        if len(macro['edges']) != 1:
            sys.exit(f"aspect_table: {macro['name']} has pins on more than one edge")

    # cluster of the four slices around the keep-out cross
    slice_width, slice_height = args.slice
    vertical, horizontal = args.channels
    strips = sum(args.strips)
    cluster_width = 2 * slice_width + vertical
    cluster_height = 2 * slice_height + horizontal
    log(f"cluster {cluster_width:.3f} x {cluster_height:.3f} um, strips {strips:.2f} um together")

    # 4:3 die of the outline goal
    goal_width = math.sqrt(args.goal * ratio)
    goal_height = math.sqrt(args.goal / ratio)
    room_width = goal_width - cluster_width
    room_height = goal_height - cluster_height
    core_room_width = room_width - 2 * args.margin
    core_room_height = room_height - 2 * args.margin - strips
    log(f"{args.aspect} die of {args.goal:,.0f} um2 is {goal_width:.1f} x {goal_height:.1f} um, and leaves "
        f"{room_width:.1f} um of width and {room_height:.1f} um of height around the cluster, "
        f"{core_room_width:.1f} and {core_room_height:.1f} um inside the margins and strips")
    for macro, gap in ((table, args.table_gap), (staging, args.staging_gap)):
        across = macro['width'] + gap
        log(f"{macro['name']} needs {across:.2f} um of width with its gap or {macro['height']:.2f} um of "
            f"height: fits beside the cluster {'yes' if across <= core_room_width else 'no'}, "
            f"above or below it {'yes' if macro['height'] <= core_room_height else 'no'}")

    # Even a mode table with no gap and no strips needs more than the goal.
    bare_east = (cluster_width + table['width'] + 2 * args.margin) ** 2 / ratio
    bare_north = (cluster_height + table['height'] + 2 * args.margin) ** 2 * ratio
    log(f"with no pin gap and no strips, a {args.aspect} die that holds the mode table takes "
        f"{min(bare_east, bare_north):,.0f} um2 (east {bare_east:,.0f}, north {bare_north:,.0f})")

    # column of the floorplan: staging pair side by side under the mode table
    column_width = max(2 * staging['width'] + args.staging_gap, table['width'] + args.table_gap) + args.track_slack
    column_height = table['height'] + args.halo + staging['height']
    # band: the mode table and the staging pair in one row, a halo between them
    band_width = table['width'] + args.table_gap + args.halo + 2 * staging['width'] + args.staging_gap
    band_height = staging['height']

    arrangements = [
        ('macros east, as built', cluster_width + column_width,
         max(cluster_height + strips, column_height)),
        ('macros north or south', max(cluster_width + args.track_slack, band_width),
         cluster_height + strips + args.halo + band_height),
        # Turned slices face strips on the west and east, and the macros stand east of them.
        # North and south strips are left out, so this die is a lower bound.
        ('slices turned, ports east and west', cluster_height + strips + column_width,
         max(cluster_width, column_height)),
    ]

    rows = []
    for name, core_width, core_height in arrangements:
        width, height = die_for(core_width, core_height, ratio, args)
        share = utilization(width, height, args)

        # the smallest die that the target check still passes, at one edge of its band
        edge_width, edge_height = min((die_for(core_width, core_height, edge, args) for edge in band_edges),
                                      key=lambda die: die[0] * die[1])
        edge_share = utilization(edge_width, edge_height, args)
        log(f"{name}: core at least {core_width:.2f} x {core_height:.2f} um, {args.aspect} die "
            f"{width:.3f} x {height:.3f} um ({width / height:.3f}, {width * height:,.0f} um2, {share:.1f}%), "
            f"in the band {edge_width:.3f} x {edge_height:.3f} um ({edge_width / edge_height:.3f}, "
            f"{edge_width * edge_height:,.0f} um2, {edge_share:.1f}%)")
        rows.append((name, f"{core_width:.1f} x {core_height:.1f}", f"{width:.1f} x {height:.1f}",
                     f"{width * height:,.0f}", f"{share:.1f}%", f"{edge_width:.1f} x {edge_height:.1f}",
                     f"{edge_width * edge_height:,.0f}", f"{edge_share:.1f}%"))

    # write the table
    head = ('Arrangement', 'Least core, um', f'{args.aspect} die, um', 'Area, um²', 'Utilization',
            f'Die at {band_edges[0]:.2f} or {band_edges[1]:.2f}, um', 'Area, um²', 'Utilization')
    widths = [max(len(head[column]), *(len(row[column]) for row in rows)) for column in range(len(head))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ['  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(args.out).write_text('\n'.join(lines) + '\n')
    log(f"wrote {args.out}")


if __name__ == '__main__':
    main()
