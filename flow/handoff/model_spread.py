#!/usr/bin/env python3
"""Spread of the slice's timing model against the flat timing of its final layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KINDS = ['setup', 'hold', 'clock_to_output_max', 'clock_to_output_min']
TIME_LIMIT_S = 1800


def wrapper(netlist, top, path):
    """A netlist that holds the slice as one instance of its model, port for port."""
    text = Path(netlist).read_text()
    header = text[:text.index(');')]
    declarations = re.findall(r'^\s*(input|output|inout)\s+(\[[^\]]+\]\s+)?(\w+)\s*;', text, re.M)
    if not declarations or not header.startswith(f'module {top}'):
        sys.exit(f'model_spread: no port list of {top} in {netlist}')
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append('endmodule')
    Path(path).write_text('\n'.join(lines) + '\n')


def run_session(args, environment, log):
    environment = dict(os.environ, **environment)
    try:
        run = subprocess.run([*shlex.split(args.tool), args.script], env=environment, text=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f'model_spread: {log} ran over {TIME_LIMIT_S} s')
    Path(log).write_text(run.stdout)
    if run.returncode != 0 or 'model_spread: done' not in run.stdout:
        sys.exit(f'model_spread: the session of {log} failed')


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        port, kind, value = line.split()
        figures[(port, kind)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tool', required=True)
    parser.add_argument('--script', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--model', action='append', required=True, help='CORNER=LIBERTY of the model')
    parser.add_argument('--libs', action='append', required=True, help='CORNER=LIBERTY FILES of the cells')
    parser.add_argument('--top', default='pmsc_slice')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = dict(entry.split('=', 1) for entry in args.model)
    libs = {corner: files.split() for corner, files in (entry.split('=', 1) for entry in args.libs)}
    for path in [args.netlist, args.spef, *models.values(), *(f for files in libs.values() for f in files)]:
        if not Path(path).is_file():
            sys.exit(f'model_spread: missing input {path}')
    model_netlist = out / f'{args.top}_model.v'
    wrapper(args.netlist, args.top, model_netlist)

    rows = []
    failed = False
    for corner in models:
        sessions = {
            'flat': dict(SPREAD_NETLIST=args.netlist, SPREAD_TOP=args.top, SPREAD_SPEF=args.spef,
                         SPREAD_LIBS=' '.join(libs[corner])),
            'model': dict(SPREAD_NETLIST=str(model_netlist), SPREAD_TOP=f'{args.top}_model',
                          SPREAD_LIBS=' '.join(libs[corner] + [models[corner]])),
        }
        # the model as the top times it, with the top's own 5% on its arcs
        sessions['derated'] = dict(sessions['model'], SPREAD_DERATE='1')
        figures = {}
        for kind, environment in sessions.items():
            result = out / f'{corner}_{kind}.txt'
            print(f'model_spread: {kind} at {corner}', flush=True)
            run_session(args, dict(environment, SPREAD_KIND='flat' if kind == 'flat' else 'model',
                                   SPREAD_CORNER=corner, SPREAD_OUT=str(result)),
                        out / f'{corner}_{kind}.log')
            figures[kind] = read_figures(result)
        for variant in ('model', 'derated'):
            for kind in KINDS:
                pairs = [(port, figures[variant][(port, k)] - value)
                         for (port, k), value in figures['flat'].items() if k == kind and (port, k) in figures[variant]]
                unmatched = [port for (port, k) in figures['flat'] if k == kind and (port, k) not in figures[variant]]
                if not pairs:
                    print(f'model_spread: no {kind} paths at {corner}')
                    failed = True
                    continue
                low = min(pairs, key=lambda pair: pair[1])
                high = max(pairs, key=lambda pair: pair[1])
                rows.append((corner, variant, kind, len(pairs), low, high, len(unmatched)))

    lines = ['corner   model    figure                ports  model - flat, ps (port)']
    for corner, variant, kind, count, low, high, unmatched in rows:
        note = f', {unmatched} without a model arc' if unmatched else ''
        lines.append(f'{corner:8} {variant:8} {kind:21} {count:5}  {low[1]:+7.1f} ({low[0]}) to {high[1]:+7.1f} ({high[0]}){note}')
    report = '\n'.join(lines) + '\n'
    (out / 'spread.txt').write_text(report)
    print(report, end='')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
