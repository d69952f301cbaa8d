#!/usr/bin/env python3
"""Placement picture from a placed netlist"""
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "TRELLIS_SLICE": (60, 120, 220),
    "TRELLIS_COMB": (60, 120, 220),
    "TRELLIS_FF": (60, 120, 220),
    "DP16KD": (220, 60, 60),
    "TRELLIS_IO": (40, 160, 40),
    "EHXPLLL": (240, 180, 0),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(netlist_path, png_path):
    design = json.load(open(netlist_path))
    top = next(module for module in design["modules"].values() if module.get("cells"))
    cells = []
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), cell["type"]))
    if not cells:
        print("placement_png: no placed cells")
        return 1
    width = (max(x for x, _, _ in cells) + 2) * SCALE
    height = (max(y for _, y, _ in cells) + 2) * SCALE
    pixels = bytearray([255] * width * height * 3)
    counts = {}
    for x, y, kind in cells:
        counts[(x, y, kind)] = counts.get((x, y, kind), 0) + 1
    for (x, y, kind), count in counts.items():
        base = COLOURS.get(kind, (120, 120, 120))
        shade = min(1.0, 0.35 + count / 16)
        colour = tuple(int(255 - (255 - c) * shade) for c in base)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(png_path, width, height, pixels)
    print(f"placement_png: {len(cells)} cells drawn to {png_path} ({width}x{height})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
