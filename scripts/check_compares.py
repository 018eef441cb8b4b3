#!/usr/bin/env python3
"""Fails on any magnitude compare with a constant left operand in a Yosys netlist.

Yosys 0.69 maps such a compare with > and >= swapped under synth_ecp5
-cmp2softlogic, so flow/synth.ys writes the compares of the elaborated design
and the synthesis step refuses the netlist when one has a constant on the left.
With --sv the script elaborates one SystemVerilog file itself, for the
self-test.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

COMPARES = {"$lt", "$le", "$gt", "$ge"}


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


def check(path):
    with open(path) as source:
        netlist = json.load(source)
    modules = netlist.get("modules", {})
    if not modules:
        print(f"check_compares: FAIL: {path} holds no module")
        return 1
    found = 0
    offences = []
    for module_name, module in modules.items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell.get("type") not in COMPARES:
                continue
            found += 1
            if constant(cell["connections"]["A"]):
                source = cell.get("attributes", {}).get("src", "no source")
                offences.append(f"{module_name}: {cell['type']} {cell_name} ({source})")
    for offence in offences:
        print(f"check_compares: FAIL: constant left operand in {offence}")
    print(f"check_compares: {found} magnitude compares, {len(offences)} with a constant left operand")
    return 1 if offences else 0


def elaborate(sv_path, work):
    netlist = os.path.join(work, "compares.json")
    script = (f"read_slang {sv_path}; hierarchy -auto-top; proc; "
              f"select t:$lt t:$le t:$gt t:$ge; write_json -selected {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("check_compares: FAIL: Yosys could not elaborate " + sv_path)
        return None
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", help="JSON of the selected compares")
    parser.add_argument("--sv", help="elaborate this SystemVerilog file instead")
    args = parser.parse_args()
    if args.sv:
        with tempfile.TemporaryDirectory(prefix="compares_") as work:
            netlist = elaborate(args.sv, work)
            return 1 if netlist is None else check(netlist)
    if not args.netlist:
        parser.error("a netlist or --sv is needed")
    if not os.path.exists(args.netlist):
        print(f"check_compares: FAIL: {args.netlist} is missing")
        return 1
    return check(args.netlist)


if __name__ == "__main__":
    sys.exit(main())
