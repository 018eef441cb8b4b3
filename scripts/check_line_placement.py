#!/usr/bin/env python3
"""Check the placed delay lines in a routed nextpnr JSON against the line plan."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import place_lines  # noqa: E402

CELL_BELS = {"ccu$CCU2_COMB0": "K0", "ccu$CCU2_COMB1": "K1", "first": "FF1", "second": "FF0"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed_json")
    parser.add_argument("--prototype", type=int, metavar="CHANNEL",
                        help="the design holds one unnamed line, planned as CHANNEL")
    parser.add_argument("--tilegrid", default=place_lines.TILEGRID)
    args = parser.parse_args()

    try:
        fits = place_lines.line_rows(place_lines.read_grid(args.tilegrid))
        lines = place_lines.plan_lines(fits, 32)
        with open(args.routed_json) as handle:
            design = json.load(handle)
    except (OSError, ValueError, place_lines.PlaceError) as error:
        print(f"check_line_placement: {error}", file=sys.stderr)
        return 1

    pattern = re.compile(place_lines.PROTOTYPE_PATTERN if args.prototype is not None
                         else place_lines.DEFAULT_PATTERN)
    expected = [args.prototype] if args.prototype is not None else sorted(lines)
    placed = {channel: 0 for channel in expected}
    wrong = []
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            match = pattern.search(name)
            if not match or match.group("cell") not in CELL_BELS:
                continue
            groups = match.groupdict()
            channel = int(groups["channel"]) if groups.get("channel") else args.prototype
            tap = int(match.group("tap"))
            column, row = lines[channel]
            want = "X%d/Y%d/SLICE%s.%s" % (column + tap // 4, row, "ABCD"[tap % 4],
                                          CELL_BELS[match.group("cell")])
            got = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if got != want:
                wrong.append(f"{name}: placed at {got}, planned at {want}")
            placed[channel] = placed.get(channel, 0) + 1

    for channel in expected:
        column, row = lines[channel]
        print(f"line {channel:2d}: R{row} C{column}-C{column + place_lines.LINE_TILES - 1}, "
              f"{placed.get(channel, 0)} cells placed")
    short = [c for c in expected if placed.get(c, 0) != 4 * place_lines.TAPS]
    for line in wrong[:20]:
        print(line)
    if wrong or short:
        print(f"FAIL: {len(wrong)} cells off plan, lines incomplete: {short}")
        return 1
    print(f"PASS: {len(expected)} lines, every cell at its planned BEL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
