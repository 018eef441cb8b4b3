#!/usr/bin/env python3
"""Netlist for the gate-level run: the first flop rank of every delay line becomes one
gate_line_rank cell that samples the line model, as the RTL testbenches do."""

import argparse
import json
import re
import sys

TAPS = 192
FIRST_RANK = re.compile(r"(?:^|\.)g_channel\[(\d+)\]\.front\.line\.tap\[(\d+)\]\.first$")


def fail(message):
    print(f"gate_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="bergamot_top")
    parser.add_argument("--channels", type=int, required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        design = json.load(source)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")
    cells = module["cells"]

    # First-rank flops by channel and tap
    lines = {}
    for name, cell in cells.items():
        match = FIRST_RANK.search(name)
        if not match:
            continue
        if cell["type"] != "TRELLIS_FF":
            fail(f"{name} is a {cell['type']}, not a TRELLIS_FF")
        settings = {key: str(value).strip() for key, value in cell["parameters"].items()}
        if settings.get("CEMUX") != "1" or settings.get("CLKMUX", "CLK") != "CLK" or \
                settings.get("REGSET", "RESET") != "RESET":
            fail(f"{name} has settings {settings}, not those of tdc_line")
        if cell["connections"]["LSR"] not in (["0"], [0]):
            fail(f"{name} has its LSR connected")
        channel, tap = int(match.group(1)), int(match.group(2))
        if tap in lines.setdefault(channel, {}):
            fail(f"two cells for channel {channel} tap {tap}")
        lines[channel][tap] = name

    if sorted(lines) != list(range(args.channels)):
        fail(f"first-rank flops found for channels {sorted(lines)}, expected 0 to {args.channels - 1}")

    for channel, taps in sorted(lines.items()):
        if sorted(taps) != list(range(TAPS)):
            missing = sorted(set(range(TAPS)) - set(taps))
            fail(f"channel {channel} lacks the first-rank flops of taps {missing[:8]}")
        clocks = {tuple(cells[taps[tap]]["connections"]["CLK"]) for tap in range(TAPS)}
        if len(clocks) != 1:
            fail(f"channel {channel} samples on {len(clocks)} clock nets")
        outputs = [cells[taps[tap]]["connections"]["Q"][0] for tap in range(TAPS)]
        for tap in range(TAPS):
            del cells[taps[tap]]
        cells[f"gate_line_rank_{channel}"] = {
            "hide_name": 0,
            "type": "gate_line_rank",
            "parameters": {"CHANNEL": format(channel, "032b")},
            "attributes": {},
            "port_directions": {"CLK": "input", "Q": "output"},
            "connections": {"CLK": list(clocks.pop()), "Q": outputs},
        }

    with open(args.output, "w") as target:
        json.dump(design, target)
    print(f"gate_netlist: {len(lines)} lines, {len(lines) * TAPS} first-rank flops replaced")


if __name__ == "__main__":
    main()
