#!/usr/bin/env python3
"""The worst accumulator-loop paths of a run, setup at SS and hold at FF, for runs/."""

import argparse
import pathlib
import sys


def section(report, check):
    """The block of a path report that begins with 'Worst CHECK loop'."""
    if not report.is_file():
        sys.exit(f'FAIL no report {report}')
    lines = []
    for line in report.read_text().splitlines():
        if line.startswith('Worst '):
            if lines:
                break
            if line.startswith(f'Worst {check} loop'):
                lines.append(line)
        elif lines:
            lines.append(line)
    if not any('slack (' in line for line in lines):
        sys.exit(f'FAIL {report}: no complete {check} path')
    return lines


parser = argparse.ArgumentParser()
parser.add_argument('reports', type=pathlib.Path)
parser.add_argument('--run', required=True)
args = parser.parse_args()

setup = section(args.reports / 'accumulator_path_ss.txt', 'setup')
hold = section(args.reports / 'accumulator_path_ff.txt', 'hold')
print(f'Worst accumulator-loop paths of run {args.run}, from build/pnr/reports/accumulator_path_ss.txt')
print('and accumulator_path_ff.txt (scripts/accumulator_paths.tcl; written by scripts/accumulator_excerpt.py).')
print()
print('\n'.join(setup).rstrip())
print()
print('\n'.join(hold).rstrip())
