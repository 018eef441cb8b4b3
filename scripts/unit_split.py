#!/usr/bin/env python3
"""Split the whole-design netlist into the parts of the resource budget.

Usage: unit_split.py NETLIST.json [--channels N] [--check --pack-log LOG [--unbuilt PART]...]
                     [--detail PART [--depth N]]

Every cell is charged to the hierarchy in front of the last dot of its name
(synthesis names each cell after the net it drives). Logic cells are counted
as nextpnr packs them: one for a LUT4, two for a CCU2C and six for each
distributed RAM (four RAM LUTs and the two LUTs of the slice that holds its
write port, which nextpnr reports as RAMW LUTs). Group units (lookup, output buffer, settings) are shared out
over their four channels. Fails on a cell that matches no part.

With --check it compares the parts with the budget of doc/specification.rst
and the whole design, as nextpnr packs it, with the whole-design budget. A
part named with --unbuilt keeps what is left of its budget aside, so it is
added to the whole design. Fails on any figure above its budget.

With --detail it lists the cells of one part by block, the first N levels of
the hierarchical name (2 unless set) with the indices of generate loops
folded into [*].
"""

import argparse
import collections
import json
import re
import sys

LOGIC = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FLOPS = {"TRELLIS_FF"}
IGNORED = {"DP16KD", "MULT18X18D", "EHXPLLL", "IDDRX1F", "ODDRX1F", "TRELLIS_IO", "DCCA",
           "$scopeinfo", "$_TBUF_", "ALU54B", "EXTREFB", "DCUA", "USRMCLK", "DELAYF", "DELAYG", "OSCG"}

# logic cells and flops of each part, None where the budget sets no figure
BUDGET = {
    "front end of one channel": (1000, 650),
    "back end of one channel": (450, 350),
    "engines and pulser": (3000, None),
    "control, registers, supervisors": (4500, None),
    "trigger, dispatch, builder, SDRAM": (4000, None),
    "MAC, readout, register engine": (5000, None),
    "whole design": (63000, 47000),
}

PACKED = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF):\s+(\d+)/\s*(\d+)")

# part, pattern of the hierarchical name; the first match wins
PARTS = [
    ("front end", r"^g_channel\[\d+\]\.front\b"),
    ("back end, per channel", r"^backend\.g_channel\[\d+\]\."),
    ("back end, group share", r"^backend\.g_(group|settings)\[\d+\]\."),
    ("engines and pulser", r"^(calib|engines?|pulser)\b"),
    ("trigger, dispatch, builder, SDRAM",
     r"^(backend\.(dispatch|fifo|sampler|time_crossing)|builder|ring|sdram|backend\b)"),
    ("MAC, readout, register engine", r"^network\b"),
    ("control, registers, supervisors", r"^(registers|reset_control|clocks|coarse|io|pins)\b"),
    ("top level", r"^[^.]*$"),
]

# Top-level cells that serve only the engines: the table port owner, the building and
# calibrated flags and the engine counters. Their scope is empty, so the cell name decides.
ENGINE_GLUE = re.compile(r"^\\?(register_owner|engine_\w+|port_\w+|building\w*|bank_before|calibrated"
                         r"|(judged|accepted|finished|built)_count)(?=_|\[|$)")


def scope(name):
    name = name.lstrip("\\")
    cut = name.rfind(".")
    return name[:cut] if cut > 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--channels", type=int, default=32)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pack-log")
    parser.add_argument("--unbuilt", action="append", default=[])
    parser.add_argument("--detail")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    if args.detail is not None and args.detail not in [label for label, _ in PARTS]:
        print(f"unit_split: unknown part {args.detail!r}", file=sys.stderr)
        return 1

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("unit_split: netlist has no single top module", file=sys.stderr)
        return 1

    logic = collections.Counter()
    flops = collections.Counter()
    unmatched = collections.Counter()
    block_logic = collections.Counter()
    block_flops = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in LOGIC and kind not in FLOPS:
            unmatched[f"cell type {kind}"] += 1
            continue
        where = scope(name)
        part = next((label for label, pattern in PARTS if re.search(pattern, where)), None)
        if part == "top level" and ENGINE_GLUE.match(name):
            part = "engines and pulser"
        if part is None:
            unmatched[where.split(".")[0]] += 1
            continue
        block = re.sub(r"\[\d+\]", "[*]", ".".join(where.split(".")[:args.depth])) or "(top level)"
        if kind in FLOPS:
            flops[part] += 1
            if part == args.detail:
                block_flops[block] += 1
        else:
            logic[part] += LOGIC[kind]
            if part == args.detail:
                block_logic[block] += LOGIC[kind]

    if unmatched:
        for what, count in unmatched.most_common():
            print(f"unit_split: {count} cells in {what!r} match no part", file=sys.stderr)
        return 1

    channels = args.channels
    print(f"{'Part':42s} {'Logic cells':>12s} {'Flops':>8s}")
    for label, _ in PARTS:
        print(f"{label:42s} {logic[label]:12,d} {flops[label]:8,d}")
    back_logic = logic["back end, per channel"] + logic["back end, group share"]
    back_flops = flops["back end, per channel"] + flops["back end, group share"]
    print(f"{'front end of one channel':42s} {logic['front end'] / channels:12,.0f}"
          f" {flops['front end'] / channels:8,.0f}")
    print(f"{'back end of one channel, with its share':42s} {back_logic / channels:12,.0f}"
          f" {back_flops / channels:8,.0f}")
    print(f"{'whole design (before packing)':42s} {sum(logic.values()):12,d} {sum(flops.values()):8,d}")
    if args.detail is not None:
        print(f"\n{args.detail}, by block")
        for block in sorted(set(block_logic) | set(block_flops), key=lambda b: -block_logic[b]):
            print(f"  {block:40s} {block_logic[block]:12,d} {block_flops[block]:8,d}")
    if not args.check:
        return 0

    if not args.pack_log:
        print("unit_split: --check needs --pack-log", file=sys.stderr)
        return 1
    with open(args.pack_log) as handle:
        packed = {kind: int(used) for kind, used, _ in PACKED.findall(handle.read())}
    if set(packed) != {"TRELLIS_COMB", "TRELLIS_FF"}:
        print(f"unit_split: no packed utilisation in {args.pack_log}", file=sys.stderr)
        return 1
    for part in args.unbuilt:
        if part not in BUDGET:
            print(f"unit_split: unknown part {part!r}", file=sys.stderr)
            return 1

    aside = sum(max(0, BUDGET[part][0] - logic[part]) for part in args.unbuilt)
    figures = {
        "front end of one channel": (logic["front end"] / channels, flops["front end"] / channels),
        "back end of one channel": (back_logic / channels, back_flops / channels),
        "whole design": (packed["TRELLIS_COMB"] + aside, packed["TRELLIS_FF"]),
    }
    for part in ("engines and pulser", "control, registers, supervisors",
                 "trigger, dispatch, builder, SDRAM", "MAC, readout, register engine"):
        figures[part] = (logic[part], flops[part])

    over = 0
    print(f"budget check, {aside:,d} logic cells aside for unbuilt parts")
    for part, (cells, flop_count) in figures.items():
        cell_bar, flop_bar = BUDGET[part]
        verdicts = [f"{cells:,.0f} of {cell_bar:,d} cells"]
        bad = cells > cell_bar
        if flop_bar is not None:
            verdicts.append(f"{flop_count:,.0f} of {flop_bar:,d} flops")
            bad = bad or flop_count > flop_bar
        over += bad
        print(f"  {part:40s} {', '.join(verdicts)} {'OVER' if bad else 'within'}")
    print(f"unit_split: {over} part(s) over budget")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
