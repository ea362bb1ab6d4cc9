#!/usr/bin/env python3
"""Power figures of the hand-off, from the sign-off report of the handed-off layout."""

import argparse
import hashlib
import json
import re
import sys
import tomllib


def fail(message):
    print(f"handoff_power: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    with open(args.limits, "rb") as stream:
        macro_mw = tomllib.load(stream)["power"]["macro_mw"]

    # The report must be of this layout
    odb_hash = sha256(args.odb)
    reported = [value for path, value in report["inputs"].items() if path.endswith(".odb")]
    if odb_hash not in reported:
        fail(f"{args.report} was not run on {args.odb} (sha256 {odb_hash[:12]})")
    for check in ("power", "ir"):
        status = report["checks"][check]["status"]
        if status != "pass":
            fail(f"the {check} check of {args.report} did not pass ({status})")
    figures = report["figures"]

    # Memories of the netlist by master
    instances = {master: [] for master in macro_mw}
    pattern = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s+\(")
    with open(args.netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) in instances:
                instances[match.group(1)].append(match.group(2))
    assumed = sum(macro_mw[master] * len(names) for master, names in instances.items())
    if not assumed:
        fail(f"no memory of {', '.join(macro_mw)} in {args.netlist}")

    # Sign-off adds the assumed figures to what the models' Liberty gives
    from_liberty = figures["macro_power_mw"] - assumed
    cells = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(cells + assumed - figures["power_mw"]) > 0.01:
        fail(f"the report's {figures['power_mw']:.3f} mW does not hold the assumed {assumed:.1f} mW of the memories")

    power_item = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    drops = {item["name"].split("/")[1]: item["text"] for item in report["checks"]["ir"]["items"]
             if item["name"].startswith("drop/")}

    print(f"mmse_precoder power, run {args.run} (sign-off report of 6_final.odb, sha256 {odb_hash[:12]})")
    print()
    print("SRAM power used")
    for master, names in instances.items():
        print(f"  {master:20s} {macro_mw[master]:4.1f} mW each   {' '.join(sorted(names))}")
    print(f"  in all               {assumed:4.1f} mW")
    print()
    print("The kit's SRAMs are generated models with a typical view only, so the")
    print("specification assumes these figures for them. Sign-off adds them to the")
    print(f"power that the models' own Liberty gives ({from_liberty:.2f} mW at this workload).")
    print("Every figure below that includes them is an estimate.")
    print()
    print(f"Block power at the workload: {power_item}")
    print(f"  total                       {figures['power_mw']:6.2f} mW")
    print(f"  memories, assumed            {assumed:6.2f} mW")
    print(f"  memories, from Liberty       {from_liberty:6.2f} mW")
    print(f"  cells and wires             {cells - from_liberty:6.2f} mW")
    print(f"    clock tree                {figures['clock_power_mw']:6.2f} mW")
    print(f"    registers                 {figures['sequential_power_mw']:6.2f} mW")
    print(f"    logic                     {figures['combinational_power_mw']:6.2f} mW")
    print(f"  leakage, within the above    {figures['leakage_power_mw']:6.2f} mW")
    print(f"  workload                    {figures['workload_ns'] / 1000:6.2f} us, {figures['workload_energy_nj']:.0f} nJ")
    print()
    print("Static IR drop at that power, supplies ideal at the M9 pins")
    for net, text in sorted(drops.items()):
        print(f"  {net}  {text}")


if __name__ == "__main__":
    main()
