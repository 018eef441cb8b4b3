#!/usr/bin/env python3
"""Small PNG of a placed design, one square per tile, coloured by the unit
that holds most cells there.

Usage: placement_picture.py ROUTED_JSON OUTPUT_PNG
"""

import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 5

COLOURS = {
    "line": (220, 50, 40),
    "front": (250, 170, 60),
    "backend": (60, 120, 230),
    "event": (40, 160, 80),
    "network": (160, 70, 200),
    "registers": (0, 170, 170),
    "other": (130, 130, 130),
}

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    if ".line.tap[" in name:
        return "line"
    if name.startswith("g_channel["):
        return "front"
    if name.startswith("backend."):
        return "backend"
    if name.startswith(("builder.", "ring.")):
        return "event"
    if name.startswith("network."):
        return "network"
    if name.startswith("registers."):
        return "registers"
    return "other"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("placement_picture: expected one flattened module", file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]

    tiles = {}
    counts = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        tile = tiles.setdefault((int(match.group(1)), int(match.group(2))), {})
        tile[unit] = tile.get(unit, 0) + 1
    if not tiles:
        print("placement_picture: no placed cells (is this a routed netlist?)", file=sys.stderr)
        return 1

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), units in tiles.items():
        colour = COLOURS[max(units, key=units.get)]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], pixels, width, height)
    for unit in COLOURS:
        print(f"{unit:10s} {counts.get(unit, 0):7d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
