#!/usr/bin/env python3
"""Draw the placed cells of a nextpnr routed netlist as a PNG, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# distinct colours for the units, in order of size
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
    (0, 0, 128), (255, 225, 25), (255, 215, 180), (100, 100, 255), (200, 80, 0),
    (0, 90, 40), (255, 120, 120), (120, 60, 160), (90, 200, 160), (180, 180, 60),
    (40, 60, 100), (255, 160, 0), (150, 0, 80), (0, 200, 255), (120, 150, 90),
]
BACKGROUND = (24, 24, 24)
GRID = (48, 48, 48)
OTHER = (160, 160, 160)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = bytearray()
    for y in range(height):
        rows.append(0)
        rows.extend(pixels[y * width * 3:(y + 1) * width * 3])
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        f.write(chunk(b"IEND", b""))


def unit_of(name):
    """Unit of a cell: its top-level instance, or the unit within the core;
    cells of the top module itself go to 'top'."""
    parts = name.lstrip("$").split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON, or the .cells file of flow/place_dump.py")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    args = parser.parse_args()

    # the placement written before routing has one "name type site" line a cell
    cells = []
    try:
        with open(args.routed) as f:
            if args.routed.endswith(".cells"):
                for number, line in enumerate(f, 1):
                    fields = line.split()
                    if len(fields) != 3:
                        print(f"error: {args.routed}:{number}: unparsed line")
                        return 1
                    cells.append((fields[0], fields[1], fields[2]))
            else:
                module = next(iter(json.load(f)["modules"].values()))
                for name, cell in module["cells"].items():
                    cells.append((name, cell["type"], cell.get("attributes", {}).get("NEXTPNR_BEL")))
    except (OSError, json.JSONDecodeError) as exc:
        print(f"error: {exc}")
        return 1

    placed = []
    for name, kind, bel in cells:
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            placed.append((int(m.group(1)), int(m.group(2)), unit_of(name), kind))
    if not placed:
        print("error: no placed cells in the netlist")
        return 1

    sizes = Counter(unit for _, _, unit, _ in placed)
    colour = {}
    for index, (unit, _) in enumerate(sizes.most_common()):
        colour[unit] = PALETTE[index] if index < len(PALETTE) else OTHER

    columns = max(x for x, _, _, _ in placed) + 1
    rows = max(y for _, y, _, _ in placed) + 1
    columns, rows = max(columns, 127), max(rows, 96)
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, size, rgb):
        for y in range(y0, min(y0 + size, height)):
            start = (y * width + x0) * 3
            pixels[start:start + size * 3] = bytes(rgb) * size

    for tx in range(columns):
        for ty in range(rows):
            fill(tx * scale + scale // 2, ty * scale + scale // 2, 1, GRID)

    # several cells share a tile; the tile takes the colour of its largest unit
    tiles = defaultdict(Counter)
    for x, y, unit, _ in placed:
        tiles[(x, y)][unit] += 1
    for (x, y), units in tiles.items():
        unit = units.most_common(1)[0][0]
        fill(x * scale + 1, y * scale + 1, scale - 1, colour[unit])

    write_png(args.png, width, height, pixels)

    kinds = Counter(kind for _, _, _, kind in placed)
    print(f"{len(placed)} placed cells on {len(tiles)} tiles, {width} x {height} pixels")
    for unit, count in sizes.most_common():
        print(f"  {unit:<24} {count:>7}  rgb{colour[unit]}")
    print("  cell types: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
