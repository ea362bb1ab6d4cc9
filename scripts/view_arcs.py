#!/usr/bin/env python3
"""Port arcs of two Liberty views of the block that moved, side by side."""

import argparse
import re
import sys

KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_arcs(path):
    with open(path) as view:
        text = view.read()
    arcs = {}
    for pin in re.finditer(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)"?', arc)
            kind_of = re.search(r'timing_type\s*:\s*"?(\w+)"?', arc)
            for kind in KINDS:
                table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;", arc, re.S)
                if not table:
                    continue
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
                key = (pin.group(1), related.group(1) if related else "", kind_of.group(1) if kind_of else "", kind)
                arcs[key] = (min(values), max(values))
    if not arcs:
        sys.exit(f"{path}: no timing arcs read")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--over", type=float, default=10.0, help="list every arc whose largest value moved by more than this, in ps")
    parser.add_argument("--new", action="store_true", help="list arcs that only the second view has, and compare the others")
    arguments = parser.parse_args()
    before = read_arcs(arguments.before)
    after = read_arcs(arguments.after)
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))
    if missing or (extra and not arguments.new):
        sys.exit(f"the two views have different arcs: missing {missing[:5]}, new {extra[:5]}")
    for key in extra:
        pin, related, kind_of, kind = key
        print(f"new arc {pin} from {related} {kind_of} {kind}: {after[key][0]:.1f} to {after[key][1]:.1f}")
    changes = sorted(((after[key][1] - before[key][1], key) for key in before), key=lambda item: -abs(item[0]))
    moved = [(change, key) for change, key in changes if abs(change) > arguments.over]
    print(f"{len(before)} arcs, {len(moved)} moved by more than {arguments.over:g} ps; table values in ps, least to most over slew and load")
    for change, key in moved:
        pin, related, kind_of, kind = key
        print(f"{pin} from {related} {kind_of} {kind}: {before[key][0]:.1f} to {before[key][1]:.1f}, "
              f"now {after[key][0]:.1f} to {after[key][1]:.1f} ({change:+.1f} at most)")
    largest = changes[0]
    print(f"largest move {largest[0]:+.1f} ps, {largest[1][0]} from {largest[1][1]} {largest[1][3]}")


if __name__ == "__main__":
    main()
