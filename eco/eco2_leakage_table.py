#!/usr/bin/env python3
"""Leakage of release 1.1, of the ECO 2 layout and of the swap-only bound, by corner."""

import argparse
import os
import sys

CORNERS = ("TT", "SS", "FF")
SWAPPABLE = {"logic", "hold_buffer", "register", "port_register"}


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"no {path}")
    groups = {}
    total = None
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# leakage at") or lines[1].split()[0] != "group":
        sys.exit(f"{path}: not a leakage table")
    for line in lines[2:]:
        fields = line.split()
        if fields[0] == "total":
            total = float(fields[2])
            continue
        if len(fields) != 5:
            sys.exit(f"{path}: cannot read '{line}'")
        group, flavour, cells, leakage, share = fields
        entry = groups.setdefault(group, {"cells": 0, "leakage": 0.0})
        entry["cells"] += int(cells)
        entry["leakage"] += float(leakage)
    if total is None:
        sys.exit(f"{path}: no total line")
    return groups, total


def swappable(groups):
    return sum(entry["leakage"] for group, entry in groups.items() if group in SWAPPABLE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with leakage_release_, leakage_bound_ and leakage_eco2_ tables")
    parser.add_argument("--run", help="run name for the table's title")
    parser.add_argument("--min-cut", type=float, required=True,
                        help="least cut at TT, in percent, of the leakage of the cells that may be swapped")
    arguments = parser.parse_args()

    title = "Leakage by corner (mW, own script)"
    if arguments.run:
        title += f", run {arguments.run}"
    header = ["Corner", "Release 1.1", "ECO 2", "Change", "Bound", "Outside the clock tree and memories, release 1.1",
              "ECO 2", "Change"]
    rows = [header]
    worse = []
    cut_at_tt = None
    for corner in CORNERS:
        release, release_total = read_table(os.path.join(arguments.reports, f"leakage_release_{corner}.txt"))
        eco, eco_total = read_table(os.path.join(arguments.reports, f"leakage_eco2_{corner}.txt"))
        bound, bound_total = read_table(os.path.join(arguments.reports, f"leakage_bound_{corner}.txt"))
        release_part = swappable(release)
        eco_part = swappable(eco)
        rows.append([corner, f"{release_total:.4f}", f"{eco_total:.4f}",
                     f"{100.0 * (eco_total / release_total - 1):+.1f}%", f"{bound_total:.4f}",
                     f"{release_part:.4f}", f"{eco_part:.4f}", f"{100.0 * (eco_part / release_part - 1):+.1f}%"])
        if eco_total > release_total:
            worse.append(corner)
        if corner == "TT":
            cut_at_tt = 100.0 * (1 - eco_part / release_part)

    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    print("\n".join(lines))
    failed = False
    if worse:
        print(f"LEAKAGE FAIL the ECO 2 layout leaks more than release 1.1 at {', '.join(worse)}")
        failed = True
    if cut_at_tt < arguments.min_cut:
        print(f"LEAKAGE FAIL the cells that may be swapped leak {cut_at_tt:.1f}% less at TT, "
              f"short of the target of {arguments.min_cut:g}%")
        failed = True
    if failed:
        sys.exit(1)
    print(f"LEAKAGE PASS the cells that may be swapped leak {cut_at_tt:.1f}% less at TT")


if __name__ == "__main__":
    main()
