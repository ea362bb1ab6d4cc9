#!/usr/bin/env python3
"""Short excerpts of a run's sign-off timing reports for runs/."""

import argparse
import pathlib
import re
import sys


def read_paths(report):
    """Paths of an OpenSTA full report, in report order."""
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith('Startpoint:'):
            current = {'start': line.split(None, 1)[1].strip(), 'lines': []}
            paths.append(current)
        if current is None:
            continue
        current['lines'].append(line)
        if line.startswith('Endpoint:'):
            current['end'] = line.split(None, 1)[1].strip()
        elif line.startswith('Path Group:'):
            current['group'] = line.split(':', 1)[1].strip()
        match = re.match(r'\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
        if match:
            current['slack_ps'] = float(match.group(1)) * 1000
            current = None
    for path in paths:
        for key in ('end', 'group', 'slack_ps'):
            if key not in path:
                sys.exit(f'FAIL {report}: a path from {path["start"]} has no {key}')
    if not paths:
        sys.exit(f'FAIL {report}: no path found')
    return paths


def worst_by_group(paths, count):
    groups = {}
    for path in sorted(paths, key=lambda p: p['slack_ps']):
        groups.setdefault(path['group'], [])
        if len(groups[path['group']]) < count:
            groups[path['group']].append(path)
    return groups


def summary(groups, count, out):
    for group, paths in groups.items():
        for path in paths:
            print(f'{group:<12} {path["slack_ps"]:+9.1f} ps  {path["start"]} -> {path["end"]}', file=out)
        if len(paths) < count:
            print(f'{group:<12} only {len(paths)} paths of this group in the report', file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('timing', type=pathlib.Path, help='sign-off timing folder of one mode')
    parser.add_argument('--run', required=True)
    parser.add_argument('--mode', default='func')
    parser.add_argument('--count', type=int, default=5)
    args = parser.parse_args()

    setup_report = args.timing / 'SS' / 'setup.rpt'
    hold_report = args.timing / 'FF' / 'hold.rpt'
    for report in (setup_report, hold_report):
        if not report.is_file():
            sys.exit(f'FAIL no report {report}')
    setup = read_paths(setup_report)
    hold = read_paths(hold_report)
    out = sys.stdout

    print(f'Excerpts of the sign-off timing reports of run {args.run} in {args.mode} mode, from', file=out)
    print(f'build/signoff/mmse_precoder/timing/{args.mode}/SS/setup.rpt and FF/hold.rpt', file=out)
    print('(written by scripts/timing_excerpt.py).', file=out)
    print(file=out)
    print(f'Worst {args.count} setup paths of each path group at SS', file=out)
    print(file=out)
    setup_groups = worst_by_group(setup, args.count)
    summary(setup_groups, args.count, out)
    print(file=out)
    print(f'Worst {args.count} hold paths of each path group at FF', file=out)
    print(file=out)
    hold_groups = worst_by_group(hold, args.count)
    summary(hold_groups, args.count, out)

    for title, groups in (('setup path of core_clk at SS', setup_groups),
                          ('hold path of core_clk at FF', hold_groups)):
        if 'core_clk' not in groups:
            sys.exit(f'FAIL no core_clk path for the worst {title}')
        print(file=out)
        print(f'Worst {title}', file=out)
        print(file=out)
        print('\n'.join(groups['core_clk'][0]['lines']), file=out)


if __name__ == '__main__':
    main()
