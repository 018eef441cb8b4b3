#!/usr/bin/env python3
"""Logic cells and flops of a netlist by instance, for the network's budget.

Usage: area_split.py NETLIST.json [--prefix network.] [--depth 1]

Cells are counted with the weights of scripts/unit_split.py (a LUT4 one logic
cell, a CCU2C two and a distributed RAM six) and charged to the instance in
front of the last dot of their name, which synthesis takes from the net each
cell drives. With --prefix only cells under that instance are counted. Fails on a
netlist without a single top module or with no cell under the prefix.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from unit_split import LOGIC  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("area_split: netlist has no single top module", file=sys.stderr)
        return 1

    logic = collections.Counter()
    flops = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        name = name.lstrip("\\")
        if not name.startswith(args.prefix):
            continue
        name = name[len(args.prefix):]
        cut = name.rfind(".")
        scope = re.sub(r"\[\d+\]", "", name[:cut]) if cut > 0 else ""
        unit = ".".join(scope.split(".")[:args.depth]) or "(top)"
        if cell["type"] in LOGIC:
            logic[unit] += LOGIC[cell["type"]]
        elif cell["type"] == "TRELLIS_FF":
            flops[unit] += 1

    if not logic and not flops:
        print(f"area_split: no cell under {args.prefix!r}", file=sys.stderr)
        return 1
    print(f"{'Instance':40s} {'Logic cells':>12s} {'Flops':>8s}")
    for unit in sorted(set(logic) | set(flops), key=lambda u: (-logic[u], u)):
        print(f"{unit:40s} {logic[unit]:12,d} {flops[unit]:8,d}")
    print(f"{'total':40s} {sum(logic.values()):12,d} {sum(flops.values()):8,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
