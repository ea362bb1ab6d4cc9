#!/usr/bin/env python3
"""Checks that a built abstract LEF keeps the macro size and pins of a reference abstract."""

import argparse
import math
import re
import sys

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Unreadable(Exception):
    pass


# LEF reading

def tokens_of(path):
    tokens = []
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            line = re.sub(r"#.*", "", line)
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((token, line_number))
    return tokens


class Stream:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][1] if self.tokens else 0

    def take(self):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: the file ends inside the MACRO")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words

    def fault(self, line, text):
        raise Unreadable(f"{self.path}:{line}: {text}")


def number(text):
    if not NUMBER.match(text):
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def numbers(stream, line, words, count_rule, what):
    values = [number(word) for word in words[1:]]
    if None in values or not count_rule(len(values)):
        stream.fault(line, f"cannot parse '{' '.join(words)} ;' in {what}")
    return tuple(values)


def read_port(stream, pin):
    groups = []
    while stream.peek() != "END":
        line = stream.line()
        words = stream.statement()
        keyword = words[0] if words else ""
        if keyword == "LAYER" and len(words) == 2:
            groups.append((words[1], []))
        elif keyword == "RECT" and groups:
            groups[-1][1].append(("RECT", numbers(stream, line, words, lambda n: n == 4, f"PIN {pin}")))
        elif keyword == "POLYGON" and groups:
            shape = numbers(stream, line, words, lambda n: n >= 6 and n % 2 == 0, f"PIN {pin}")
            groups[-1][1].append(("POLYGON", shape))
        else:
            stream.fault(line, f"cannot parse '{' '.join(words)} ;' in PIN {pin}")
    stream.take()
    return groups


def read_pin(stream, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while True:
        line = stream.line()
        if stream.peek() == "END":
            stream.take()
            closing = stream.take()
            if closing != name:
                stream.fault(line, f"END {closing} inside PIN {name}")
            return pin
        if stream.peek() == "PORT":
            stream.take()
            pin["ports"].append(read_port(stream, name))
            continue
        words = stream.statement()
        if len(words) == 2 and words[0] in ("DIRECTION", "USE") and pin[words[0]] is None:
            pin[words[0]] = words[1]
        else:
            stream.fault(line, f"cannot parse '{' '.join(words)} ;' in PIN {name}")


def skip_obstructions(stream):
    while stream.peek() != "END":
        stream.statement()
    stream.take()


def read_macro(stream):
    name = stream.take()
    macro = {"name": name, "size": None, "pins": {}}
    while True:
        line = stream.line()
        keyword = stream.peek()
        if keyword == "END":
            stream.take()
            closing = stream.take()
            if closing != name:
                stream.fault(line, f"END {closing} inside MACRO {name}")
            break
        if keyword == "PIN":
            stream.take()
            pin_name = stream.take()
            if pin_name in macro["pins"]:
                stream.fault(line, f"PIN {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif keyword == "OBS":
            stream.take()
            skip_obstructions(stream)
        else:
            words = stream.statement()
            if words and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY" or macro["size"] is not None:
                    stream.fault(line, f"cannot parse '{' '.join(words)} ;' in MACRO {name}")
                macro["size"] = numbers(stream, line, words[:2] + words[3:], lambda n: n == 2, f"MACRO {name}")
    if macro["size"] is None:
        raise Unreadable(f"{stream.path}: MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    try:
        stream = Stream(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unreadable(f"cannot read {path}: not a text file")
    macros = []
    while stream.peek() is not None:
        if stream.take() == "MACRO":
            macros.append(read_macro(stream))
    if len(macros) != 1:
        raise Unreadable(f"{path}: expected one MACRO, found {len(macros)}")
    return macros[0]


# Comparison

def shown(value):
    text = repr(value)
    return text[:-2] if text.endswith(".0") else text


def shape_text(shape):
    kind, values = shape
    return " ".join([kind] + [shown(value) for value in values])


def size_text(size):
    return f"{shown(size[0])} by {shown(size[1])}"


def compare(reference, built):
    differences = []

    def differs(where, first, second):
        differences.append(f"{where}: reference has {first}, built has {second}")

    if reference["name"] != built["name"]:
        differs("MACRO name", reference["name"], built["name"])
    if reference["size"] != built["size"]:
        differs("SIZE", size_text(reference["size"]), size_text(built["size"]))

    for name in reference["pins"]:
        if name not in built["pins"]:
            differences.append(f"pin {name}: missing from the built LEF")
    for name in built["pins"]:
        if name not in reference["pins"]:
            differences.append(f"pin {name}: extra in the built LEF")

    for name, first in reference["pins"].items():
        if name not in built["pins"]:
            continue
        second = built["pins"][name]
        for keyword in ("DIRECTION", "USE"):
            if first[keyword] != second[keyword]:
                differs(f"pin {name} {keyword}", first[keyword], second[keyword])
        if len(first["ports"]) != len(second["ports"]):
            differs(f"pin {name} port count", len(first["ports"]), len(second["ports"]))
            continue
        for port_number, (first_port, second_port) in enumerate(zip(first["ports"], second["ports"]), 1):
            where = f"pin {name} port {port_number}"
            if [layer for layer, _ in first_port] != [layer for layer, _ in second_port]:
                differs(f"{where} layer", " ".join(layer for layer, _ in first_port),
                        " ".join(layer for layer, _ in second_port))
                continue
            for (layer, first_shapes), (_, second_shapes) in zip(first_port, second_port):
                if len(first_shapes) != len(second_shapes):
                    differs(f"{where} {layer} shape count", len(first_shapes), len(second_shapes))
                    continue
                for shape_number, (first_shape, second_shape) in enumerate(zip(first_shapes, second_shapes), 1):
                    if first_shape != second_shape:
                        differs(f"{where} {layer} shape {shape_number}",
                                shape_text(first_shape), shape_text(second_shape))
    return differences


def replace_pins(reference, replacements):
    """Give a reference pin the one shape that a later layout must have in its place."""
    for name, text in replacements:
        words = text.split()
        values = [number(word) for word in words[1:]]
        if len(words) != 5 or None in values:
            raise Unreadable(f"--replaced {name}: '{text}' is not 'LAYER X1 Y1 X2 Y2'")
        if name not in reference["pins"]:
            raise Unreadable(f"--replaced {name}: no such pin in the reference")
        ports = reference["pins"][name]["ports"]
        if len(ports) != 1 or len(ports[0]) != 1 or len(ports[0][0][1]) != 1:
            raise Unreadable(f"--replaced {name}: the reference pin has more than one shape")
        ports[0] = [(words[0], [("RECT", tuple(values))])]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The reference of revision B is release 1.1's abstract, views/release_1_1/mmse_precoder.lef.")
    parser.add_argument("reference", help="abstract LEF whose size and pins must be kept")
    parser.add_argument("built", help="abstract LEF of the new layout (build/pnr/views/mmse_precoder.lef)")
    parser.add_argument("--replaced", nargs=2, action="append", default=[], metavar=("PIN", "SHAPE"),
                        help="a pin whose reference shape is replaced by SHAPE, 'LAYER X1 Y1 X2 Y2' in um")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        built = read_lef(arguments.built)
        replace_pins(reference, arguments.replaced)
    except Unreadable as error:
        print(f"LEF PINS FAIL {error}")
        return 2

    differences = compare(reference, built)
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"LEF PINS FAIL {len(differences)} {noun} of {arguments.built} from {arguments.reference}")
        for line in differences:
            print(line)
        return 1
    replaced = f", {len(arguments.replaced)} replaced" if arguments.replaced else ""
    print(f"LEF PINS PASS {len(reference['pins'])} pins{replaced}, size {size_text(reference['size'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
