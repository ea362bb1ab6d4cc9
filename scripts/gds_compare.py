#!/usr/bin/env python3
"""Compares two GDS files structure by structure and tells dates apart from content."""

import argparse
import hashlib
import mmap
import os
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x14: "TEXTNODE", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x18: "SPACING", 0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE",
    0x1D: "UINTEGER", 0x1E: "USTRING", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x24: "STYPTABLE",
    0x25: "STRTYPE", 0x26: "ELFLAGS", 0x27: "ELKEY", 0x28: "LINKTYPE",
    0x29: "LINKKEYS", 0x2A: "NODETYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
    0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
    0x32: "TAPENUM", 0x33: "TAPECODE", 0x34: "STRCLASS", 0x35: "RESERVED",
    0x36: "FORMAT", 0x37: "MASK", 0x38: "ENDMASKS", 0x39: "LIBDIRSIZE",
    0x3A: "SRFNAME", 0x3B: "LIBSECUR",
}

CODES = {name: code for code, name in RECORD_NAMES.items()}
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x00, 0x01, 0x02, 0x03, 0x04
BGNSTR, STRNAME, ENDSTR, ENDEL = 0x05, 0x06, 0x07, 0x11

ELEMENT_KINDS = {CODES[name]: name for name in ("BOUNDARY", "PATH", "SREF", "AREF", "TEXT",
                                                 "TEXTNODE", "NODE", "BOX")}
LIBRARY_RECORDS = {CODES[name] for name in ("HEADER", "BGNLIB", "LIBDIRSIZE", "SRFNAME", "LIBSECUR",
                                             "LIBNAME", "REFLIBS", "FONTS", "ATTRTABLE", "GENERATIONS",
                                             "FORMAT", "MASK", "ENDMASKS", "UNITS", "PROPATTR",
                                             "PROPVALUE")}
STRUCTURE_RECORDS = {CODES[name] for name in ("STRNAME", "STRTYPE", "STRCLASS", "PROPATTR", "PROPVALUE")}
NOT_IN_ELEMENT = ((LIBRARY_RECORDS | STRUCTURE_RECORDS | set(ELEMENT_KINDS) | {ENDLIB, BGNSTR, ENDSTR})
                  - {CODES["PROPATTR"], CODES["PROPVALUE"]})

# BGNSTR and BGNLIB carry two dates of six 2-byte words each
DATES_RECORD_LENGTH = 28

record_header = struct.Struct(">HBB").unpack_from


class Unreadable(Exception):
    pass


class Structure:
    def __init__(self, dates, body_digest, records_digest, element_sum, counts):
        self.dates = dates
        self.body_digest = body_digest
        self.records_digest = records_digest
        self.element_sum = element_sum
        self.counts = counts


class Library:
    def __init__(self, path, size):
        self.path = path
        self.size = size
        self.file_digest = None
        self.header = []
        self.dates = None
        self.structures = {}
        self.order = []
        self.trailer_digest = None
        self.trailer_length = 0

    def element_total(self):
        return sum(sum(structure.counts.values()) for structure in self.structures.values())


# Record reading

def read_library(path):
    try:
        with open(path, "rb") as stream:
            size = os.fstat(stream.fileno()).st_size
            if size == 0:
                raise Unreadable(f"{path}: empty file")
            with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
                if hasattr(data, "madvise"):
                    data.madvise(mmap.MADV_SEQUENTIAL)
                with memoryview(data) as view:
                    return parse(path, data, view, size)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror or error}")


def check_record(path, data, position, size):
    if position + 4 > size:
        raise Unreadable(f"{path}: file ends at byte {size}, inside a record header")
    length, kind, _ = record_header(data, position)
    if kind not in RECORD_NAMES:
        raise Unreadable(f"{path}: unknown record type 0x{kind:02x} at byte {position}")
    if length < 4 or length % 2:
        raise Unreadable(f"{path}: {RECORD_NAMES[kind]} record of length {length} at byte {position}")
    if position + length > size:
        raise Unreadable(f"{path}: file ends at byte {size}, inside the {RECORD_NAMES[kind]} "
                         f"record at byte {position}")
    return length, kind


def parse(path, data, view, size):
    library = Library(path, size)
    library.file_digest = hashlib.blake2b(view).digest()
    names = RECORD_NAMES

    # Library header
    position = 0
    length, kind = check_record(path, data, position, size)
    if kind != HEADER:
        raise Unreadable(f"{path}: starts with {names[kind]}, not HEADER")
    while kind not in (BGNSTR, ENDLIB):
        if kind not in LIBRARY_RECORDS:
            raise Unreadable(f"{path}: {names[kind]} record at byte {position} before the first structure")
        if kind == BGNLIB:
            if length != DATES_RECORD_LENGTH:
                raise Unreadable(f"{path}: BGNLIB record of length {length} at byte {position}")
            library.dates = bytes(view[position + 4:position + length])
        else:
            library.header.append((kind, bytes(view[position + 4:position + length])))
        position += length
        length, kind = check_record(path, data, position, size)
    if library.dates is None:
        raise Unreadable(f"{path}: no BGNLIB record")

    # Structures
    while kind == BGNSTR:
        if length != DATES_RECORD_LENGTH:
            raise Unreadable(f"{path}: BGNSTR record of length {length} at byte {position}")
        structure_position = position
        dates = bytes(view[position + 4:position + length])
        position += length
        body_start = position
        name = None
        records_hash = hashlib.blake2b(digest_size=16)

        # The elements are kept as the sum of their hashes, which does not depend on
        # their order and needs no memory per element.
        element_sum = 0
        counts = {}

        while True:
            length, kind = check_record(path, data, position, size)
            if kind in ELEMENT_KINDS:
                element_start = position
                element_kind = ELEMENT_KINDS[kind]
                position += length
                while True:
                    # Inlined record check, since this loop sees nearly every record of a large file
                    if position + 4 > size:
                        raise Unreadable(f"{path}: file ends at byte {size}, inside a record header")
                    length, kind, _ = record_header(data, position)
                    if length < 4 or length % 2 or position + length > size or kind not in names:
                        check_record(path, data, position, size)
                    if kind in NOT_IN_ELEMENT:
                        raise Unreadable(f"{path}: {names[kind]} at byte {position} inside the "
                                         f"{element_kind} at byte {element_start}, which has no ENDEL")
                    position += length
                    if kind == ENDEL:
                        break
                digest = hashlib.blake2b(view[element_start:position], digest_size=16).digest()
                element_sum += int.from_bytes(digest, "big")
                counts[element_kind] = counts.get(element_kind, 0) + 1
            elif kind == ENDSTR:
                position += length
                break
            elif kind not in STRUCTURE_RECORDS:
                raise Unreadable(f"{path}: {names[kind]} at byte {position} outside an element in the "
                                 f"structure at byte {structure_position}")
            else:
                if kind == STRNAME:
                    if name is not None:
                        raise Unreadable(f"{path}: second STRNAME at byte {position}")
                    name = bytes(view[position + 4:position + length]).rstrip(b"\0").decode("latin-1")
                records_hash.update(view[position:position + length])
                position += length

        if name is None:
            raise Unreadable(f"{path}: structure at byte {structure_position} has no STRNAME")
        if name in library.structures:
            raise Unreadable(f"{path}: structure {name} is defined twice")
        body_digest = hashlib.blake2b(view[body_start:position]).digest()
        library.structures[name] = Structure(dates, body_digest, records_hash.digest(),
                                             element_sum, counts)
        library.order.append(name)
        length, kind = check_record(path, data, position, size)

    if kind != ENDLIB:
        raise Unreadable(f"{path}: {names[kind]} at byte {position} where BGNSTR or ENDLIB belongs")
    position += length
    library.trailer_length = size - position
    library.trailer_digest = hashlib.blake2b(view[position:size]).digest()
    return library


# Decoding for the report

def gds_real(payload):
    if not any(payload):
        return 0.0
    sign = -1.0 if payload[0] & 0x80 else 1.0
    exponent = (payload[0] & 0x7F) - 64
    mantissa = int.from_bytes(payload[1:8], "big")
    return sign * mantissa / 2 ** 56 * 16.0 ** exponent


def describe(kind, payload):
    if kind == HEADER and len(payload) == 2:
        return f"version {int.from_bytes(payload, 'big')}"
    if kind == UNITS and len(payload) == 16:
        return f"{gds_real(payload[:8]):g} user units, {gds_real(payload[8:]):g} m per database unit"
    if kind == LIBNAME:
        return repr(payload.rstrip(b"\0").decode("latin-1"))
    return payload.hex()


def describe_dates(payload):
    words = struct.unpack(">12h", payload)
    stamps = []
    for half in (words[:6], words[6:]):
        if not any(half):
            stamps.append("zero")
        else:
            stamps.append("{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*half))
    if stamps[0] == stamps[1]:
        return stamps[0]
    return f"modified {stamps[0]}, accessed {stamps[1]}"


def describe_counts(counts):
    if not counts:
        return "no elements"
    return ", ".join(f"{kind} {counts[kind]}" for kind in ELEMENT_KINDS.values() if kind in counts)


def listed(names, limit):
    shown = names if limit == 0 else names[:limit]
    text = ", ".join(shown)
    if len(shown) < len(names):
        text += f" and {len(names) - len(shown)} more"
    return text


def plural(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


# Comparison

def compare(first, second, limit):
    lines = []
    problems = []
    label_first, label_second = os.path.basename(first.path), os.path.basename(second.path)
    if label_first == label_second:
        label_first, label_second = first.path, second.path

    for library in (first, second):
        lines.append(f"{library.path}: {library.size:,} bytes, {plural(len(library.structures), 'structure')}, "
                     f"{plural(library.element_total(), 'element')}")

    # Library header
    if first.dates != second.dates:
        lines.append(f"BGNLIB dates: {describe_dates(first.dates)} in {label_first}, "
                     f"{describe_dates(second.dates)} in {label_second}")
    for kind in (HEADER, LIBNAME, UNITS):
        first_payload = [payload for record, payload in first.header if record == kind]
        second_payload = [payload for record, payload in second.header if record == kind]
        if first_payload != second_payload:
            first_text = " ".join(describe(kind, payload) for payload in first_payload) or "none"
            second_text = " ".join(describe(kind, payload) for payload in second_payload) or "none"
            lines.append(f"{RECORD_NAMES[kind]}: {first_text} in {label_first}, {second_text} in {label_second}")
            problems.append(RECORD_NAMES[kind])
    first_others = [record for record in first.header if record[0] not in (HEADER, LIBNAME, UNITS)]
    second_others = [record for record in second.header if record[0] not in (HEADER, LIBNAME, UNITS)]
    if first_others != second_others:
        lines.append(f"other library records differ: "
                     f"{', '.join(RECORD_NAMES[kind] for kind, _ in first_others) or 'none'} in {label_first}, "
                     f"{', '.join(RECORD_NAMES[kind] for kind, _ in second_others) or 'none'} in {label_second}")
        problems.append("library records")

    # Structures in one file only
    only_first = [name for name in first.order if name not in second.structures]
    only_second = [name for name in second.order if name not in first.structures]
    for names, label in ((only_first, label_first), (only_second, label_second)):
        if names:
            lines.append(f"structures only in {label}: {len(names)} ({listed(names, limit)})")
            problems.append(f"{plural(len(names), 'structure')} only in {label}")

    # Structures in both
    common = [name for name in first.order if name in second.structures]
    identical = 0
    reordered = []
    changed = []
    dates_differ = 0
    for name in common:
        one = first.structures[name]
        other = second.structures[name]
        if one.dates != other.dates:
            dates_differ += 1
        if one.body_digest == other.body_digest:
            identical += 1
        elif (one.records_digest == other.records_digest and one.element_sum == other.element_sum
              and one.counts == other.counts):
            reordered.append(name)
        else:
            changed.append(name)
    lines.append(f"structures in both: {len(common)}, identical {identical}, "
                 f"same elements in another order {len(reordered)}, content differs {len(changed)}")
    for number, name in enumerate(reordered):
        if limit and number == limit:
            lines.append(f"  and {len(reordered) - limit} more in another order")
            break
        lines.append(f"  {name}: same elements in another order "
                     f"({describe_counts(first.structures[name].counts)})")
    for number, name in enumerate(changed):
        if limit and number == limit:
            lines.append(f"  and {len(changed) - limit} more with other content")
            break
        one = first.structures[name]
        other = second.structures[name]
        if one.counts == other.counts:
            counts = f"same element counts ({describe_counts(one.counts)})"
        else:
            counts = (f"{label_first} has {describe_counts(one.counts)} and "
                      f"{label_second} has {describe_counts(other.counts)}")
        if one.records_digest != other.records_digest:
            counts += ", STRNAME or structure properties differ"
        lines.append(f"  {name}: content differs, {counts}")
    if reordered:
        problems.append(f"{plural(len(reordered), 'structure')} in another element order")
    if changed:
        problems.append(f"{plural(len(changed), 'structure')} with other content")

    # Structure order
    first_sequence = common
    second_sequence = [name for name in second.order if name in first.structures]
    if first_sequence != second_sequence:
        index = next(i for i, (a, b) in enumerate(zip(first_sequence, second_sequence)) if a != b)
        lines.append(f"structure order differs from common position {index + 1}: "
                     f"{first_sequence[index]} in {label_first}, {second_sequence[index]} in {label_second}")
        problems.append("structure order")

    lines.append(f"BGNSTR dates differ in {dates_differ} of {len(common)} structures in both")

    if first.trailer_digest != second.trailer_digest:
        lines.append(f"bytes after ENDLIB differ ({first.trailer_length} in {label_first}, "
                     f"{second.trailer_length} in {label_second})")
        problems.append("bytes after ENDLIB")

    if first.file_digest == second.file_digest and first.size == second.size:
        verdict = "GDS SAME"
    elif not problems:
        verdict = "GDS SAME BUT DATES"
    else:
        verdict = "GDS DIFFERS: " + ", ".join(problems)
    return lines, verdict


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"GDS FAIL: {message}")
        sys.exit(2)


def main():
    parser = Parser(description="Compare two GDS files structure by structure.")
    parser.add_argument("first", help="reference GDS file")
    parser.add_argument("second", help="GDS file compared with it")
    parser.add_argument("--limit", type=int, default=20,
                        help="structure names listed per group, 0 for all (default 20)")
    arguments = parser.parse_args()

    try:
        first = read_library(arguments.first)
        second = read_library(arguments.second)
    except Unreadable as error:
        print(f"GDS FAIL: {error}")
        return 2

    lines, verdict = compare(first, second, arguments.limit)
    for line in lines:
        print(line)
    print(verdict)
    return 0 if verdict in ("GDS SAME", "GDS SAME BUT DATES") else 1


if __name__ == "__main__":
    sys.exit(main())
