#!/usr/bin/env python3
"""Draw a small placement picture (PNG) from a placed nextpnr-ecp5 JSON, one colour per unit."""

import argparse
import collections
import json
import pathlib
import re
import struct
import sys
import zlib

BEL = re.compile(r"^X(\d+)/Y(\d+)/")

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (128, 128, 0),
]
NAMES = [
    "red", "green", "yellow", "blue", "orange", "purple", "cyan", "magenta", "lime", "pink",
    "teal", "lavender", "brown", "maroon", "olive",
]
OTHER = (160, 160, 160)
BACKGROUND = (24, 24, 24)


def unit_of(name, depth):
    parts = [part for part in re.split(r"[.]", name) if part]
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def colours_by_size(counts):
    """Colour of every unit, the largest first, and grey once the palette runs out."""
    return {unit: PALETTE[index] if index < len(PALETTE) else OTHER
            for index, (unit, _) in enumerate(counts.most_common())}


def colour_name(colour):
    return NAMES[PALETTE.index(colour)] if colour in PALETTE else "grey"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_json", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--top", default="top", help="module name in the written JSON")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(args.placed_json.read_text())
    modules = design["modules"]
    module = modules.get(args.top) or next(iter(modules.values()))
    cells = module["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        placed.append((int(match[1]), int(match[2]), unit_of(name, args.depth)))
    if not placed:
        print("no placed cells found")
        return 1

    counts = collections.Counter(unit for _, _, unit in placed)
    colours = colours_by_size(counts)
    width = (max(x for x, _, _ in placed) + 1) * args.scale
    height = (max(y for _, y, _ in placed) + 1) * args.scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, unit in placed:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[y * args.scale + dy][x * args.scale + dx] = colours[unit]
    write_png(args.png, width, height, pixels)
    for unit, count in counts.most_common():
        print(f"{unit:40s} {count:7d} cells  {colour_name(colours[unit]):8s} rgb{colours[unit]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
