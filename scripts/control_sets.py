#!/usr/bin/env python3
"""Flop control sets of a synthesized ECP5 netlist and the logic tiles they need."""

import argparse
import collections
import json
import math
import re
import sys

# LFE5U-85F logic tiles, eight flops each
DEVICE_TILES = 10455
TILE_FLOPS = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def net_names(module):
    names = {}
    for name, wire in module["netnames"].items():
        for bit in wire["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="bergamot_top")
    parser.add_argument("--max-small-tiles", type=int, default=None,
                        help="fail when sets of fewer than eight flops hold more tiles than this")
    parser.add_argument("--list", type=int, default=10, help="small-set name patterns to print")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    module = design.get("modules", {}).get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    names = net_names(module)

    def net(cell, port):
        bits = cell["connections"].get(port)
        if not bits:
            return None
        bit = bits[0]
        return names.get(bit, f"net {bit}") if isinstance(bit, int) else f"constant {bit}"

    # All eight flops of a tile share the clock and LSR nets and their modes
    sets = collections.Counter()
    flops = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        parameters = cell["parameters"]
        asynchronous = parameters.get("SRMODE") == "ASYNC"
        sets[(net(cell, "CLK"), parameters.get("CLKMUX", "CLK"), net(cell, "LSR"),
              parameters.get("LSRMUX", "LSR"), asynchronous)] += 1
    if flops == 0:
        fail(f"no TRELLIS_FF cells in {arguments.top}")

    tiles = sum(math.ceil(count / TILE_FLOPS) for count in sets.values())
    small = {key: count for key, count in sets.items() if count < TILE_FLOPS}
    print(f"{flops} flops in {len(sets)} control sets need at least {tiles} of {DEVICE_TILES} "
          f"logic tiles ({100.0 * tiles / DEVICE_TILES:.1f}%)")
    print(f"{len(small)} sets of fewer than {TILE_FLOPS} flops hold {sum(small.values())} flops "
          f"and {len(small)} tiles")

    patterns = collections.Counter()
    for key in small:
        pattern = re.sub(r"\[\d+\]", "[]", str(key[2]))
        patterns[(key[0], re.sub(r"_\d+(?=_|$)", "_N", pattern))] += 1
    for (clock, pattern), count in patterns.most_common(arguments.list):
        print(f"  {count:5d}  {clock}  {pattern}")

    if arguments.max_small_tiles is not None and len(small) > arguments.max_small_tiles:
        fail(f"{len(small)} tiles hold small control sets, more than {arguments.max_small_tiles}")
    print("pass control sets")


if __name__ == "__main__":
    main()
