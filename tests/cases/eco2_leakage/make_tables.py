#!/usr/bin/env python3
"""Writes the leakage tables of the two cases in this folder."""

import os

SCALE = {"TT": 1.0, "SS": 7.0, "FF": 0.6}


def table(corner, rows):
    total = sum(row[3] for row in rows)
    lines = [f"# leakage at {corner} of a test layout, from the Liberty of each cell's flavour (mW)",
             f"{'group':<14s} {'flavour':<6s} {'cells':>8s} {'leakage_mw':>12s} {'share':>7s}"]
    for group, flavour, cells, leakage in rows:
        lines.append(f"{group:<14s} {flavour:<6s} {cells:8d} {leakage:12.6f} {100 * leakage / total:6.2f}%")
    lines.append(f"{'total':<14s} {'':<6s} {sum(row[2] for row in rows):8d} {total:12.6f} {100.0:6.2f}%")
    return "\n".join(lines) + "\n"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    for case in ("good", "worse_at_ss"):
        os.makedirs(os.path.join(here, case), exist_ok=True)
        for corner, scale in SCALE.items():
            release = [("memory", "macro", 7, 0.9), ("clock_buffer", "SL", 1000, 0.04 * scale),
                       ("logic", "L", 50000, 0.04 * scale), ("register", "L", 7000, 0.02 * scale)]
            bound = [("memory", "macro", 7, 0.9), ("clock_buffer", "SL", 1000, 0.04 * scale),
                     ("logic", "R", 50000, 0.004 * scale), ("register", "R", 7000, 0.002 * scale)]
            swapped = [("memory", "macro", 7, 0.9), ("clock_buffer", "SL", 1000, 0.04 * scale),
                       ("logic", "R", 40000, 0.0032 * scale), ("logic", "L", 10000, 0.008 * scale),
                       ("register", "R", 7000, 0.002 * scale)]
            # The bad case's swapped layout takes SLVT logic at SS.
            if case == "worse_at_ss" and corner == "SS":
                swapped = [("memory", "macro", 7, 0.9), ("clock_buffer", "SL", 1000, 0.04 * scale),
                           ("logic", "SL", 50000, 0.05 * scale), ("register", "L", 7000, 0.02 * scale)]
            for name, rows in (("release", release), ("bound", bound), ("eco2", swapped)):
                with open(os.path.join(here, case, f"leakage_{name}_{corner}.txt"), "w") as output:
                    output.write(table(corner, rows))


if __name__ == "__main__":
    main()
