#!/usr/bin/env python3
"""Nets whose connections or routing differ between two DEF files of one block.

Usage: def_nets_diff.py BEFORE.def AFTER.def [--expect NETS.txt] [--list OUT.txt]

Prints one line a changed net and a count. With --expect, every changed net
must be listed in the first column of NETS.txt, and the check fails on any
other; without it, any changed net fails. The NETS and SPECIALNETS sections
are both read, each net by its text with spaces folded.
"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(NETS|SPECIALNETS)\s+\d+\s*;$", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped == f"END {section}":
                if current is not None:
                    raise ValueError(f"{path}:{number}: net {current} has no closing ';'")
                section = None
                continue
            if current is None:
                if not stripped:
                    continue
                match = re.match(r"^-\s+(\S+)(.*)$", stripped)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot parse '{stripped[:60]}' in {section}")
                current = (section, match.group(1))
                text = [match.group(2)]
            else:
                if stripped.startswith("- "):
                    raise ValueError(f"{path}:{number}: net {current[1]} has no closing ';'")
                text.append(stripped)
            if stripped.endswith(";"):
                if current in nets:
                    raise ValueError(f"{path}:{number}: net {current[1]} appears twice in {section}")
                nets[current] = " ".join(" ".join(text).split())
                current = None
    if section is not None:
        raise ValueError(f"{path}: section {section} has no END")
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect")
    parser.add_argument("--list")
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"DEF NETS FAIL: {error}")
        return 1

    changed = []
    for key in sorted(set(before) | set(after)):
        if key not in before:
            changed.append((key, "new"))
        elif key not in after:
            changed.append((key, "removed"))
        elif before[key] != after[key]:
            changed.append((key, "differs"))

    expected = set()
    if args.expect:
        with open(args.expect) as handle:
            expected = {line.split("\t")[0].strip() for line in handle if line.strip()}

    unexpected = 0
    lines = []
    for (section, name), how in changed:
        listed = name in expected
        if not listed:
            unexpected += 1
        lines.append(f"{name}\t{section}\t{how}\t{'listed' if listed else 'NOT LISTED'}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:40]:
        print(line)
    if len(lines) > 40:
        print(f"... {len(lines) - 40} more")

    print(f"{len(changed)} nets changed of {len(after)}, {unexpected} not listed")
    if unexpected:
        print("DEF NETS FAIL")
        return 1
    print("DEF NETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
