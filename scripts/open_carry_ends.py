#!/usr/bin/env python3
"""Open the carry ends of CCU2C chains that nothing uses, before nextpnr packs them.

nextpnr adds a feed-in CCU2C ahead of a chain whose CIN is tied and a feed-out CCU2C
after a chain whose COUT is connected, even when the COUT net has no load. A CIN is
opened only where the first half can never propagate it and S0 has no load, so the
chain's function does not change.
"""

import argparse
import collections
import json
import sys


def lut_never_propagates(init, inputs):
    """True when the LUT4 gives 0 for every value of its non-constant inputs."""
    choices = []
    for bit in inputs:
        if bit == "0":
            choices.append((0,))
        elif bit == "1":
            choices.append((1,))
        else:
            choices.append((0, 1))
    for a in choices[0]:
        for b in choices[1]:
            for c in choices[2]:
                for d in choices[3]:
                    if (init >> (a | b << 1 | c << 2 | d << 3)) & 1:
                        return False
    return True


def parse_init(value):
    if isinstance(value, int):
        return value
    text = str(value)
    if set(text) <= {"0", "1"} and len(text) >= 16:
        return int(text, 2)
    raise ValueError(f"cannot read INIT0 value {value!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("output", help="netlist written with the carry ends opened")
    parser.add_argument("--top", default=None, help="top module (default: the one with the most cells)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("open_carry_ends: netlist has no modules")
    top_name = args.top or max(modules, key=lambda name: len(modules[name].get("cells", {})))
    if top_name not in modules:
        sys.exit(f"open_carry_ends: no module {top_name}")
    top = modules[top_name]

    # references to each net bit from cell ports and module ports
    references = collections.Counter()
    for cell in top.get("cells", {}).values():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    references[bit] += 1
    for port in top.get("ports", {}).values():
        for bit in port.get("bits", []):
            if isinstance(bit, int):
                references[bit] += 1

    chains = opened_in = opened_out = 0
    for name, cell in top.get("cells", {}).items():
        if cell.get("type") != "CCU2C":
            continue
        chains += 1
        ports = cell.get("connections", {})
        for port in ("CIN", "COUT", "S0", "A0", "B0", "C0", "D0"):
            if len(ports.get(port, ["x"])) != 1:
                sys.exit(f"open_carry_ends: {name} port {port} is not one bit")

        carry_out = ports.get("COUT", ["x"])[0]
        if isinstance(carry_out, int) and references[carry_out] == 1:
            ports["COUT"] = ["x"]
            opened_out += 1

        carry_in = ports.get("CIN", ["x"])[0]
        first_sum = ports.get("S0", ["x"])[0]
        if isinstance(carry_in, str) and carry_in != "x":
            sum_unused = not isinstance(first_sum, int) or references[first_sum] == 1
            init = parse_init(cell.get("parameters", {}).get("INIT0", "0" * 16))
            inputs = [ports.get(port, ["0"])[0] for port in ("A0", "B0", "C0", "D0")]
            if sum_unused and lut_never_propagates(init, inputs):
                ports["CIN"] = ["x"]
                opened_in += 1

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"open_carry_ends: {chains} CCU2C, {opened_in} carry-ins and {opened_out} carry-outs opened")


if __name__ == "__main__":
    main()
