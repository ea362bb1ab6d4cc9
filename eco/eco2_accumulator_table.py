#!/usr/bin/env python3
"""Accumulator-loop table of the ECO 2 layout, with its RVT cells."""

import argparse
import importlib.util
import os
import sys

# The release's table reader counts LVT and SLVT cells only. Every cell of a
# loop path is counted once, the registers included, so the RVT count is what
# is left of the path's cells.
spec = importlib.util.spec_from_file_location(
    "accumulator_table", os.path.join(os.path.dirname(__file__), "..", "scripts", "accumulator_table.py"))
release_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release_table)


def rvt_cells(row):
    registers = 1 if row["start_register"] == row["end_register"] else 2
    count = int(row["levels"]) + registers - int(row["lvt"]) - int(row["slvt"])
    if count < 0:
        sys.exit(f"more LVT and SLVT cells than cells on the path of {row['lane']} {row['accumulator']}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with accumulator_table_ss.txt and accumulator_table_ff.txt")
    parser.add_argument("--run", help="run name for the table's title")
    arguments = parser.parse_args()

    tables = {}
    for corner in ("SS", "FF"):
        path = os.path.join(arguments.reports, f"accumulator_table_{corner.lower()}.txt")
        if not os.path.exists(path):
            sys.exit(f"no {path}")
        read_corner, source, rows = release_table.read_table(path)
        if read_corner != corner:
            sys.exit(f"{path}: holds {read_corner}, not {corner}")
        tables[corner] = (source, rows)
    if tables["SS"][0] != tables["FF"][0]:
        sys.exit("the SS and FF tables come from different databases")

    loops = sorted({key[:2] for key in tables["SS"][1]} | {key[:2] for key in tables["FF"][1]},
                   key=lambda key: (release_table.lane_number(key[0]).zfill(4), key[1]))
    if not loops:
        sys.exit("no accumulator loops in the tables")
    title = "Worst accumulator-loop paths"
    if arguments.run:
        title += f", run {arguments.run}"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    body = [["Lane", "Accumulator", "Check", "Logic levels", "Slack (ps)", "RVT cells", "LVT cells", "SLVT cells"]]
    for lane, part in loops:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            row = tables[corner][1].get((lane, part, check))
            if row is None:
                sys.exit(f"no {check} row at {corner} for {lane} {part}")
            body.append([release_table.lane_number(lane), part, f"{check.capitalize()} at {corner}", row["levels"],
                         f"{float(row['slack_ps']):+.1f}", str(rvt_cells(row)), row["lvt"], row["slvt"]])
    for cells in body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    print("\n".join(lines))


if __name__ == "__main__":
    main()
