#!/usr/bin/env python3
"""Hand-off SDC with plain port delays."""

import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r'^source\s+\S*/sdc\.tcl\s*$')
REFERENCE = re.compile(r'^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
PORT_DELAY = re.compile(r'^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(\[.*\])\s*$')
LEFTOVER = re.compile(r'\$|at_mean_arrival|mean_clock_arrival|^\s*source\b')
MAX_DELAY = re.compile(r'^set_max_delay\s+(-?[0-9.]+)\s+(.*?)\s*$')
OPTION = re.compile(r'(-\w+)(?:\s+(\[[^\]]*\]))?')
PORTS = re.compile(r'^\[get_ports\s+\{?([^{}]*?)\}?\]$')
CLOCKS = re.compile(r'^\[get_clocks\s+\{?([^{}]*?)\}?\]$')


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"write_sdc: unreadable arrival line in {path}: {line!r}")
        arrivals[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
    if not arrivals:
        sys.exit(f"write_sdc: no arrivals in {path}")
    return arrivals


def plain_delay(command, side, budget, slow, fast):
    # The sign-off SDC counts each budget from the clock at a reference register. Setup is
    # judged at the slow corner and hold at the fast one, and the timer takes that register's
    # late arrival for a -max delay and its early one for a -min delay, on inputs and outputs
    # alike. An output budget is what stays outside, so the arrival comes off it.
    slow_late = slow[2]
    fast_early = fast[1]
    arrival = slow_late if side == '-max' else fast_early
    if command == 'set_input_delay':
        return budget + arrival
    return budget - arrival


def output_ports(sdc):
    """The output port patterns of each clock, in the order of the file."""
    clocks = {}
    outputs = {}
    for line in sdc.read_text().splitlines():
        match = REFERENCE.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue
        match = PORT_DELAY.match(line)
        if match and match.group(1) == 'set_output_delay' and match.group(2) in clocks:
            ports = PORTS.match(match.group(5))
            if not ports:
                sys.exit(f"write_sdc: {sdc}: can't read the ports of: {line}")
            patterns = outputs.setdefault(clocks[match.group(2)], [])
            patterns += [name for name in ports.group(1).split() if name not in patterns]
    return outputs


def output_bounds(sdc, number, line, outputs, slow):
    """Maximum delays to the outputs for a maximum delay that ignores clock latency."""
    match = MAX_DELAY.match(line)
    if not match or '-ignore_clock_latency' not in match.group(2):
        return []
    value, rest = float(match.group(1)), match.group(2)
    options = {name: objects for name, objects in OPTION.findall(rest)}
    if set(options) - {'-ignore_clock_latency', '-from', '-to'}:
        sys.exit(f"write_sdc: {sdc}:{number}: can't bound the outputs of: {line}")
    ends = list(outputs)
    if options.get('-to'):
        named = CLOCKS.match(options['-to'])
        if not named:
            sys.exit(f"write_sdc: {sdc}:{number}: can't bound the outputs of: {line}")
        ends = [clock for clock in named.group(1).split() if clock in outputs]
    start = f" -from {options['-from']}" if options.get('-from') else ''
    bounds = []
    for clock in ends:
        # An output delay has the clock's late arrival at the slow corner taken off its budget,
        # while the unit's SDC drops the arrival there as clock latency. The bound to those
        # outputs is therefore smaller by that arrival, so that the two cancel at every corner.
        patterns = ' '.join(outputs[clock])
        bounds.append(f"set_max_delay {value - slow[clock][2]:.1f} -ignore_clock_latency{start} "
                      f"-to [get_ports {{{patterns}}}]")
    return bounds


def convert(sdc, slow, fast):
    clocks = {}
    lines = []
    used = set()
    outputs = output_ports(sdc)
    bounded = False
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith('#') or not line.strip():
            lines.append(line)
            continue
        if HELPER.match(line):
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in slow or clock not in fast:
                sys.exit(f"write_sdc: {sdc}:{number}: no arrival of clock {clock}")
            clocks[variable] = clock
            continue
        match = PORT_DELAY.match(line)
        if match:
            command, variable, side, budget, objects = match.groups()
            if variable not in clocks:
                sys.exit(f"write_sdc: {sdc}:{number}: ${variable} names no clock")
            clock = clocks[variable]
            used.add(clock)
            for each_side in ([side] if side else ['-max', '-min']):
                delay = plain_delay(command, each_side, float(budget), slow[clock], fast[clock])
                lines.append(f"{command} -clock {clock} {each_side} {delay:.1f} {objects}")
            continue
        if LEFTOVER.search(line):
            sys.exit(f"write_sdc: {sdc}:{number}: can't make this line plain: {line}")
        lines.append(line)
        bounds = output_bounds(sdc, number, line, outputs, slow)
        if bounds:
            lines.append('# the same bound to the outputs, less the late arrival of their clock')
            lines += bounds
            bounded = True

    # say where the numbers came from, under the title
    note = ['',
            '# Port delays against a clock are the budgets below moved by the clock\'s arrival at the',
            '# register nearest the mean arrival of the final layout, as sta reads it at each corner',
            '# under the functional SDC (early to late, in ps):']
    for clock in sorted(used):
        for arrival in (slow[clock], fast[clock]):
            corner, early, late, register = arrival
            note.append(f"#   {clock}, {corner}: {early:.1f} to {late:.1f} at {register}")
    note += ['# A -max delay takes the slow corner\'s late arrival and a -min delay the fast corner\'s early',
             '# one, added to an input budget and taken off an output budget.']
    if bounded:
        note += ['# A maximum delay that ignores clock latency gets a bound to the outputs of each clock that',
                 '# is smaller by the same late arrival, because the output delay has it taken off already.']
    title = 1 if lines and lines[0].startswith('#') else 0
    text = '\n'.join(lines[:title] + note + lines[title:]) + '\n'
    return re.sub(r'\n{3,}', '\n\n', text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slow', required=True, help='arrivals at the slow corner')
    parser.add_argument('--fast', required=True, help='arrivals at the fast corner')
    parser.add_argument('--out', required=True)
    parser.add_argument('sdc', nargs='+')
    args = parser.parse_args()

    slow = read_arrivals(args.slow)
    fast = read_arrivals(args.fast)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.sdc:
        sdc = Path(name)
        (out / sdc.name).write_text(convert(sdc, slow, fast))
        print(f"write_sdc: {out / sdc.name}")


if __name__ == '__main__':
    main()
