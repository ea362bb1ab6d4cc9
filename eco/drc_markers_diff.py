#!/usr/bin/env python3
"""Markers of a detailed-router report that a baseline report does not hold.

Usage: drc_markers_diff.py BASELINE.rpt AFTER.rpt [--nets NETS.txt]

A marker is its type, layer, box and the nets named as its sources. Prints
every marker of AFTER that BASELINE lacks, and the count. With --nets, a
marker is also listed when it names a net of the first column of NETS.txt,
whether the baseline has it or not. The check fails on any marker listed.
"""

import argparse
import re
import sys

BOX = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_markers(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if current is not None:
                    raise ValueError(f"{path}:{number}: marker '{current['type']}' has no bbox line")
                current = {"type": text.split(":", 1)[1].strip(), "sources": ()}
            elif text.startswith("srcs:") and current is not None:
                current["sources"] = tuple(sorted(text[5:].split()))
            elif text.startswith("bbox") and current is not None:
                match = BOX.match(text)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot parse '{text}'")
                box = tuple(round(float(match.group(index)) * 1000) for index in range(1, 5))
                markers.append((current["type"], match.group(5), box, current["sources"]))
                current = None
            else:
                raise ValueError(f"{path}:{number}: cannot parse '{text[:60]}'")
    if current is not None:
        raise ValueError(f"{path}: the last marker has no bbox line")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("baseline")
    parser.add_argument("after")
    parser.add_argument("--nets")
    args = parser.parse_args()
    try:
        baseline = read_markers(args.baseline)
        after = read_markers(args.after)
        watched = set()
        if args.nets:
            with open(args.nets) as handle:
                watched = {line.split("\t")[0].strip() for line in handle if line.strip()}
    except (OSError, ValueError) as error:
        print(f"DRC MARKERS FAIL: {error}")
        return 1

    known = set(baseline)
    listed = []
    for marker in after:
        kind, layer, box, sources = marker
        nets = {source[4:] for source in sources if source.startswith("net:")}
        reason = []
        if marker not in known:
            reason.append("new")
        if nets & watched:
            reason.append("on a watched net")
        if reason:
            listed.append((marker, " and ".join(reason)))
    for (kind, layer, box, sources), reason in listed[:40]:
        print(f"{kind} on {layer} at {box} {' '.join(sources)}: {reason}")
    if len(listed) > 40:
        print(f"... {len(listed) - 40} more")
    print(f"{len(after)} markers after, {len(baseline)} in the baseline, {len(listed)} listed")
    if listed:
        print("DRC MARKERS FAIL")
        return 1
    print("DRC MARKERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
