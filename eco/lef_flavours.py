#!/usr/bin/env python3
"""Checks that the R, L and SL masters of every Vt-swapped cell agree apart from their implant layers."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

FLAVOURS = ["R", "L", "SL"]
MASTER = re.compile(r"^(.+)_ASAP7_75t_([A-Z]+)$")
IMPLANTS = {f"{flavour}VT{polarity}": (flavour, polarity) for flavour in FLAVOURS for polarity in "NP"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
GEOMETRY = {"RECT", "POLYGON", "PATH", "VIA"}

faults = []


def fault(text):
    faults.append(text)


# LEF reading

def tokens_of(path):
    with open(path) as lef:
        text = lef.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        if not words:
            raise ValueError(f"{self.path}: empty statement at token {self.position}")
        return words

    def block_ends(self, name):
        if self.peek() != "END":
            return False
        if self.peek(1) != name:
            raise ValueError(f"{self.path}: END {self.peek(1)} inside {name}")
        self.position += 2
        return True

    def skip_to(self, *closing):
        while [self.peek(i) for i in range(len(closing))] != list(closing):
            self.take()
        self.position += len(closing)


def read_port(stream):
    groups = []
    while stream.peek() != "END":
        words = stream.statement()
        if words[0] == "LAYER":
            groups.append((words[1:], []))
        elif words[0] in GEOMETRY and groups:
            groups[-1][1].append(words)
        else:
            groups.append((words, []))
    stream.take()
    return groups


def read_pin(stream, name):
    pin = {"properties": [], "ports": []}
    while not stream.block_ends(name):
        if stream.peek() == "PORT":
            stream.take()
            pin["ports"].append(read_port(stream))
        else:
            pin["properties"].append(stream.statement())
    return pin


def read_macro(stream, name):
    macro = {"properties": [], "pins": {}, "obs": None}
    while not stream.block_ends(name):
        keyword = stream.peek()
        if keyword == "PIN":
            stream.take()
            pin_name = stream.take()
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif keyword == "OBS":
            stream.take()
            macro["obs"] = read_port(stream)
        else:
            macro["properties"].append(stream.statement())
    return macro


def read_lef(path):
    stream = Stream(tokens_of(path), path)
    macros = {}
    while (keyword := stream.peek()) is not None:
        if keyword == "MACRO":
            stream.take()
            name = stream.take()
            if name in macros:
                fault(f"{path}: MACRO {name} is defined twice")
            macros[name] = read_macro(stream, name)
        elif keyword in NAMED_BLOCKS:
            stream.take()
            stream.skip_to("END", stream.take())
        elif keyword in KEYWORD_BLOCKS:
            stream.skip_to("END", keyword)
        elif keyword == "END":
            stream.skip_to("END", "LIBRARY")
        else:
            stream.statement()
    return macros


# Normal form

def canonical(word):
    try:
        return str(Decimal(word).normalize())
    except InvalidOperation:
        return word


def shown(words):
    return " ".join(words)


def keyed(statements):
    table = {}
    for words in statements:
        table.setdefault(words[0], []).append(words)
    return table


def same(first, second):
    return [canonical(word) for word in first] == [canonical(word) for word in second]


# Comparison against the R master

class Comparison:
    def __init__(self, base, reference, flavour):
        self.base = base
        self.reference = reference
        self.flavour = flavour

    def differs(self, where, first, second):
        fault(f"{self.base} {where}: {self.reference} has {first}, {self.flavour} has {second}")

    def statements(self, where, first, second, rename=None):
        first_table = keyed(first)
        second_table = keyed(second)
        for keyword in sorted(set(first_table) | set(second_table)):
            first_words = first_table.get(keyword, [])
            second_words = second_table.get(keyword, [])
            if rename:
                first_words = [rename(words, self.reference) for words in first_words]
                second_words = [rename(words, self.flavour) for words in second_words]
            if len(first_words) != len(second_words) or not all(map(same, first_words, second_words)):
                self.differs(f"{where}{keyword}",
                             " | ".join(map(shown, first_words)) or "none",
                             " | ".join(map(shown, second_words)) or "none")

    def groups(self, where, first, second, implants=False):
        if len(first) != len(second):
            self.differs(f"{where}layer count", len(first), len(second))
            return
        for (first_layer, first_shapes), (second_layer, second_shapes) in zip(first, second):
            first_key = self.layer_key(first_layer, implants)
            second_key = self.layer_key(second_layer, implants)
            label = f"{where}layer {shown(first_layer)}"
            if first_key != second_key:
                self.differs(f"{where}layer", shown(first_layer), shown(second_layer))
            elif len(first_shapes) != len(second_shapes):
                self.differs(f"{label} shape count", len(first_shapes), len(second_shapes))
            else:
                for number, (first_shape, second_shape) in enumerate(zip(first_shapes, second_shapes), 1):
                    if not same(first_shape, second_shape):
                        self.differs(f"{label} shape {number}", shown(first_shape), shown(second_shape))

    @staticmethod
    def layer_key(words, implants):
        if implants and len(words) == 1 and words[0] in IMPLANTS:
            return ["VT" + IMPLANTS[words[0]][1]]
        return [canonical(word) for word in words]

    def macros(self, first, second):
        self.statements("", first["properties"], second["properties"], rename=strip_foreign)

        if set(first["pins"]) != set(second["pins"]):
            self.differs("pins", shown(sorted(first["pins"])), shown(sorted(second["pins"])))
        for name, pin in first["pins"].items():
            if name not in second["pins"]:
                continue
            other = second["pins"][name]
            self.statements(f"pin {name} ", pin["properties"], other["properties"])
            if len(pin["ports"]) != len(other["ports"]):
                self.differs(f"pin {name} port count", len(pin["ports"]), len(other["ports"]))
                continue
            for number, (port, other_port) in enumerate(zip(pin["ports"], other["ports"]), 1):
                self.groups(f"pin {name} port {number} ", port, other_port)

        if (first["obs"] is None) != (second["obs"] is None):
            self.differs("OBS", "none" if first["obs"] is None else "OBS",
                         "none" if second["obs"] is None else "OBS")
        elif first["obs"] is not None:
            self.groups("OBS ", first["obs"], second["obs"], implants=True)


def check_implants(base, flavour, macro):
    for layer, _ in macro["obs"] or []:
        if len(layer) == 1 and layer[0] in IMPLANTS and IMPLANTS[layer[0]][0] != flavour:
            fault(f"{base}: the {flavour} master has the implant layer {layer[0]} in OBS")


def strip_foreign(words, flavour):
    if words[0] == "FOREIGN" and len(words) > 1:
        match = MASTER.match(words[1])
        if match and match.group(2) == flavour:
            return [words[0], match.group(1) + "_ASAP7_75t_*"] + words[2:]
    return words


# Swap record

def read_swaps(path):
    bases = set()
    count = 0
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                fault(f"{path}:{number}: expected INSTANCE OLD_MASTER NEW_MASTER, read '{line.strip()}'")
                continue
            count += 1
            instance, old, new = words
            masters = [MASTER.match(old), MASTER.match(new)]
            if not all(masters) or not all(match.group(2) in FLAVOURS for match in masters):
                fault(f"{path}:{number}: {instance} has a master without an R, L or SL suffix ({old} {new})")
                continue
            if masters[0].group(1) != masters[1].group(1):
                fault(f"{path}:{number}: {instance} changes cell, not flavour ({old} to {new})")
                continue
            if old == new:
                fault(f"{path}:{number}: {instance} swaps {old} for itself")
                continue
            bases.add(masters[0].group(1))
    if count == 0:
        fault(f"{path}: the record holds no swap")
    return bases, count


def lef_option(text):
    flavour, separator, path = text.partition("=")
    if not separator or flavour not in FLAVOURS or not path:
        raise argparse.ArgumentTypeError(f"expected R=PATH, L=PATH or SL=PATH, got '{text}'")
    return flavour, path


parser = argparse.ArgumentParser()
parser.add_argument("--swaps", required=True, help="swap record, INSTANCE OLD_MASTER NEW_MASTER a line")
parser.add_argument("--lef", action="append", type=lef_option, default=[], metavar="FLAVOUR=PATH",
                    help="cell LEF of one flavour, given once for each of R, L and SL")
arguments = parser.parse_args()

# Inputs
lef_paths = {}
for flavour, path in arguments.lef:
    if flavour in lef_paths:
        fault(f"--lef {flavour} is given twice")
    lef_paths[flavour] = path
for flavour in FLAVOURS:
    if flavour not in lef_paths:
        fault(f"no LEF is given for the {flavour} flavour")

try:
    bases, swap_count = read_swaps(arguments.swaps)
except OSError as error:
    fault(f"cannot read the swap record: {error}")
    bases, swap_count = set(), 0

libraries = {}
for flavour, path in lef_paths.items():
    try:
        libraries[flavour] = read_lef(path)
    except (OSError, ValueError) as error:
        fault(f"cannot read the {flavour} LEF: {error}")

# Every flavour of every swapped cell
compared = 0
if len(libraries) == len(FLAVOURS):
    for base in sorted(bases):
        masters = {}
        for flavour in FLAVOURS:
            name = f"{base}_ASAP7_75t_{flavour}"
            if name in libraries[flavour]:
                masters[flavour] = libraries[flavour][name]
            else:
                fault(f"{base}: no MACRO {name} in the {flavour} LEF ({lef_paths[flavour]})")
        if len(masters) < len(FLAVOURS):
            continue
        compared += 1
        for flavour in FLAVOURS:
            check_implants(base, flavour, masters[flavour])
        for flavour in FLAVOURS[1:]:
            Comparison(base, "R", flavour).macros(masters["R"], masters[flavour])

for line in faults:
    print(line)
if faults:
    noun = "fault" if len(faults) == 1 else "faults"
    print(f"LEF FLAVOURS FAIL {len(faults)} {noun}, {compared} cells compared over {swap_count:,} swaps")
    sys.exit(1)
print(f"LEF FLAVOURS PASS {compared} cells compared over {swap_count:,} swaps")
