#!/usr/bin/env python3
"""Read each hand-off SDC in a fresh timer session on its level's final netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TIME_LIMIT_S = 900
# sta opens a message with its bare level, and the router's timer puts level and code in brackets
READER_MESSAGE = re.compile(r'^((Warning|Error)\b|\[(WARNING|ERROR|CRITICAL) [A-Z0-9]+-\d+\])')
BRACKETED_WARNING = re.compile(r'^\[WARNING ([A-Z0-9]+-\d+)\]')


def judge(log, code, accepted=()):
    """Return the problems in one session's output, and the accepted warnings."""
    problems = []
    notes = []
    lines = log.splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith('check_sdc: reading')), None)
    end = next((i for i, line in enumerate(lines) if line == 'check_sdc: read'), None)
    if start is None:
        problems.append('the session stopped before the SDC was read')
    else:
        if end is None:
            problems.append('the SDC reader did not finish')
        for line in lines[start + 1:end]:
            tag = BRACKETED_WARNING.match(line)
            if tag and tag.group(1) in accepted:
                notes.append(line.strip())
            elif READER_MESSAGE.match(line) or line.startswith('check_sdc: error'):
                problems.append(line.strip())
    # messages that the timer prints later but that come from the SDC's names
    for line in lines[end + 1:] if end is not None else []:
        if READER_MESSAGE.match(line) and '.sdc' in line:
            problems.append(line.strip())
    if 'check_sdc: done' not in lines:
        problems.append('the session did not finish')
    if code != 0:
        problems.append(f'the timer exited with {code}')
    return problems, notes


def slack_lines(log):
    """The worst slack of any path group at each figure, for the record."""
    figures = []
    lines = log.splitlines()
    for label in ('setup at slow', 'hold at fast', 'setup at slow from inputs', 'hold at fast from inputs',
                  'setup at slow to outputs', 'hold at fast to outputs'):
        marker = f'check_sdc: {label}'
        if marker not in lines:
            continue
        values = []
        for line in lines[lines.index(marker) + 1:]:
            if line.startswith('check_sdc:'):
                break
            match = re.match(r'^(\S.*?)\s+(-?\d+\.\d+)$', line)
            # Keep the maximum delays and recovery checks, because sign-off's figures count them.
            if match:
                values.append((float(match.group(2)), match.group(1)))
        if values:
            slack, group = min(values)
            figures.append(f'{label} {slack:+.1f} ps on {group}')
    return '; '.join(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tool', required=True)
    parser.add_argument('--script', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--level', action='append', required=True,
                        help='NAME:NETLIST:SLOW_SPEF:FAST_SPEF')
    parser.add_argument('--libs', action='append', required=True, help='CORNER=LIBERTY FILES')
    parser.add_argument('--accept', action='append', default=[],
                        help='code of a bracketed warning that is listed but does not fail')
    parser.add_argument('sdc', nargs='+')
    args = parser.parse_args()

    levels = {}
    for entry in args.level:
        name, netlist, slow_spef, fast_spef = entry.split(':')
        levels[name] = (netlist, slow_spef, fast_spef)
    libs = {}
    for entry in args.libs:
        corner, files = entry.split('=', 1)
        libs[corner] = files.split()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for sdc in args.sdc:
        name = Path(sdc).name
        level = next((level for level in levels if name.startswith(level + '_')), None)
        missing = [path for path in [sdc, *(levels[level] if level else []), *libs.get('slow', []), *libs.get('fast', [])]
                   if not Path(path).is_file() or Path(path).stat().st_size == 0]
        if level is None or missing or set(libs) != {'slow', 'fast'}:
            reason = 'no level matches the name' if level is None else f"missing input {' '.join(missing)}" if missing else 'the slow and fast libraries are needed'
            print(f'check_sdc: {name} FAIL {reason}')
            failed += 1
            continue
        netlist, slow_spef, fast_spef = levels[level]
        environment = dict(os.environ, CHECK_SDC=str(Path(sdc).resolve()), CHECK_TOP=level,
                           CHECK_NETLIST=netlist, CHECK_SPEF_SLOW=slow_spef, CHECK_SPEF_FAST=fast_spef,
                           CHECK_LIBS_SLOW=' '.join(libs['slow']), CHECK_LIBS_FAST=' '.join(libs['fast']))
        overran = False
        try:
            run = subprocess.run([*shlex.split(args.tool), args.script], env=environment, text=True,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
            log, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or '')
            code, overran = 1, True
        (out / (name + '.log')).write_text(log)
        problems, notes = judge(log, code, set(args.accept))
        if overran:
            problems.append(f'the session ran over {TIME_LIMIT_S} s')
        if problems:
            failed += 1
            print(f'check_sdc: {name} FAIL')
            for problem in problems:
                print(f'  {problem}')
        else:
            print(f'check_sdc: {name} PASS ({slack_lines(log)})')
        for note in notes:
            print(f'  accepted: {note}')

    verdict = 'PASS' if not failed else f'FAIL, {failed} of {len(args.sdc)} SDC files'
    print(f'check_sdc: {verdict}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
