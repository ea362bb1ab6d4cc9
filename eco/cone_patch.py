#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, as fan-in cones.

Every endpoint (register data pin, macro input, output port) gets a signature:
the structure of its fan-in cone down to registers, macros, ports and ties,
with cell types and pin names but no cell or net names. An endpoint whose
signature differs between the release netlist and the patched one, or that is
new, is changed. The patch copies each changed endpoint's whole cone from the
patched netlist, and names new registers. The result is a Tcl file that
eco/eco_edit.tcl sources on the routed database.
"""

import argparse
import hashlib
import sys


def read_dump(path):
    cells = {}
    ports = {}
    with open(path) as dump:
        for line in dump:
            fields = tcl_list(line.strip())
            if not fields:
                continue
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "cell":
                pins = [tcl_list(pin) for pin in fields[4:]]
                cells[fields[1]] = {"master": fields[2], "kind": fields[3], "pins": pins}
            else:
                raise ValueError(f"{path}: unread line: {line.strip()[:80]}")
    return cells, ports


def tcl_list(text):
    """Split one level of a Tcl list (braces and plain words)."""
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])
    return items


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_dump(path)
        self.driver = {}
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name, None)
        for name, cell in self.cells.items():
            for pin, direction, net in cell["pins"]:
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def signature(self, net):
        """Cone structure behind a net, iteratively to avoid deep recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port":
                self.memo[current] = f"port {name}"
                stack.pop()
                continue
            cell = self.cells[name]
            if cell["kind"] != "gate":
                self.memo[current] = f"{cell['kind']} {name} {pin}"
                stack.pop()
                continue
            inputs = [(p, n) for p, d, n in cell["pins"] if d == "INPUT"]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell["master"] + " " + pin + " " + " ".join(f"{p}={self.memo[n]}" for p, n in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Endpoint pins with the net behind each: (cell or port, pin) -> net."""
        found = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "gate":
                continue
            for pin, direction, net in cell["pins"]:
                if direction == "INPUT":
                    found[(name, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                found[(name, "")] = net
        return found

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None or source[0] == "port":
                continue
            cell = self.cells[source[1]]
            if cell["kind"] != "gate" or source[1] in gates:
                continue
            gates.add(source[1])
            stack.extend(n for p, d, n in cell["pins"] if d == "INPUT")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="dump of the release netlist")
    parser.add_argument("patched", help="dump of the patched netlist")
    parser.add_argument("--out", required=True, help="Tcl patch for eco/eco_edit.tcl")
    parser.add_argument("--report", required=True, help="summary of the patch")
    arguments = parser.parse_args()

    release = Netlist(arguments.release)
    patched = Netlist(arguments.patched)

    # Changed endpoints
    release_ends = release.endpoints()
    patched_ends = patched.endpoints()
    removed = sorted(set(release_ends) - set(patched_ends))
    removed_cells = sorted({name for name, pin in removed if name in release.cells and name not in patched.cells})
    if removed_cells:
        sys.exit(f"cone_patch: registers or macros removed by the patch are not handled: {removed_cells[:5]}")
    changed = []
    for end, net in sorted(patched_ends.items()):
        name, pin = end
        cell = patched.cells.get(name)
        if cell is not None and pin == "CLK":
            continue
        if end not in release_ends or patched.signature(net) != release.signature(release_ends[end]):
            changed.append(end)
    new_registers = sorted(name for name, cell in patched.cells.items()
                           if cell["kind"] == "register" and name not in release.cells)
    new_macros = [name for name, cell in patched.cells.items() if cell["kind"] == "macro" and name not in release.cells]
    if new_macros:
        sys.exit(f"cone_patch: new macros are not handled: {new_macros}")

    # Cones of the changed endpoints
    gates = set()
    for name, pin in changed:
        gates_before = len(gates)
        patched.cone(patched_ends[(name, pin)], gates)
    gates = sorted(gates)

    # Nets: made by a copied gate or a new register, else found in the database
    def reference(net):
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"cone_patch: net {net} in a changed cone has no driver")
        kind, name, pin = source
        if kind == "port":
            return ["port", name]
        if name in gates or name in new_registers:
            return ["new", net]
        return ["pin", name, pin]

    lines = ["# Generated by eco/cone_patch.py from the netlist dumps; do not edit",
             f"# release: {arguments.release}", f"# patched: {arguments.patched}"]
    lines.append("set patch_gates {")
    for name in gates:
        cell = patched.cells[name]
        pins = " ".join("{" + " ".join([pin, tcl_word(" ".join(tcl_word(x) for x in reference(net)))
                                         if direction == "INPUT" else tcl_word(" ".join(tcl_word(x) for x in ["new", net]))])
                        + "}" for pin, direction, net in cell["pins"])
        lines.append(f"    {{{tcl_word(name)} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_registers {")
    for name in new_registers:
        cell = patched.cells[name]
        pins = " ".join("{" + " ".join([pin, tcl_word(" ".join(tcl_word(x) for x in reference(net)))
                                         if direction == "INPUT" else tcl_word(" ".join(tcl_word(x) for x in ["new", net]))])
                        + "}" for pin, direction, net in cell["pins"])
        lines.append(f"    {{{tcl_word(name)} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_endpoints {")
    for name, pin in changed:
        if name in new_registers:
            continue
        net = patched_ends[(name, pin)]
        lines.append(f"    {{{tcl_word(name)} {tcl_word(pin)} {{{' '.join(tcl_word(x) for x in reference(net))}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name} {pin}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} {patched.cells[name]['master']}\n")
        report.write(f"cone gates copied: {len(gates)}\n")
        masters = {}
        for name in gates:
            masters[patched.cells[name]["master"]] = masters.get(patched.cells[name]["master"], 0) + 1
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
    print(f"cone_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(gates)} gates copied")


if __name__ == "__main__":
    main()
