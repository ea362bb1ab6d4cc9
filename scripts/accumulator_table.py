#!/usr/bin/env python3
"""Accumulator-loop table for the specification, from the SS and FF loop tables."""

import argparse
import os
import re
import sys


def read_table(path):
    with open(path) as table:
        lines = table.read().splitlines()
    match = re.match(r"# accumulator loops at (\S+), (.+)$", lines[0]) if lines else None
    if not match or len(lines) < 2 or lines[1].split()[0] != "lane":
        sys.exit(f"{path}: not an accumulator loop table")
    columns = lines[1].split()
    missing = [column for column in ("rvt", "lvt", "slvt") if column not in columns]
    if missing:
        sys.exit(f"{path}: no {' or '.join(missing)} column")
    rows = {}
    for line in lines[2:]:
        row = dict(zip(columns, line.split()))
        rows[(row["lane"], row["accumulator"], row["check"])] = row
    return match.group(1), match.group(2), rows


def register(name):
    return re.sub(r"\$_\w+$", "", name.rsplit("/", 1)[-1])


def lane_number(lane):
    match = re.search(r"\[(\d+)\]", lane)
    return match.group(1) if match else lane


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.environ.get("REPORT_DIR", os.path.join(os.environ.get("PNR", "build/pnr"), "reports"))
    parser.add_argument("reports", nargs="?", default=default,
                        help="folder with accumulator_table_ss.txt and accumulator_table_ff.txt")
    parser.add_argument("--run", help="run name for the table's title")
    arguments = parser.parse_args()

    tables = {}
    for corner in ("SS", "FF"):
        path = os.path.join(arguments.reports, f"accumulator_table_{corner.lower()}.txt")
        if not os.path.exists(path):
            sys.exit(f"no {path}")
        read_corner, source, rows = read_table(path)
        if read_corner != corner:
            sys.exit(f"{path}: holds {read_corner}, not {corner}")
        print(f"read {path}: {source}", file=sys.stderr)
        tables[corner] = (source, rows)
    if tables["SS"][0] != tables["FF"][0]:
        sys.exit("the SS and FF tables come from different databases")

    # Setup is taken at SS and hold at FF, where each is at its worst.
    loops = sorted({key[:2] for key in tables["SS"][1]} | {key[:2] for key in tables["FF"][1]},
                   key=lambda key: (lane_number(key[0]).zfill(4), key[1]))
    if not loops:
        sys.exit("no accumulator loops in the tables")
    title = "Worst accumulator-loop paths"
    if arguments.run:
        title += f", run {arguments.run}"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ["Lane", "Accumulator", "Check", "Start register", "End register",
              "Logic levels", "Slack (ps)", "RVT cells", "LVT cells", "SLVT cells"]
    body = [header]
    for lane, part in loops:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            row = tables[corner][1].get((lane, part, check))
            if row is None:
                sys.exit(f"no {check} row at {corner} for {lane} {part}")
            body.append([lane_number(lane), part, f"{check.capitalize()} at {corner}",
                         register(row["start_register"]), register(row["end_register"]),
                         row["levels"], f"{float(row['slack_ps']):+.1f}", row["rvt"], row["lvt"], row["slvt"]])
    for cells in body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
