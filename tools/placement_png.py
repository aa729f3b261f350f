#!/usr/bin/env python3
"""Draw a small placement picture from a nextpnr-ecp5 netlist written with --write."""
import argparse
import json
import re
import struct
import sys
import zlib

GROUPS = [
    ("link", (31, 119, 180)),
    ("clocks", (127, 127, 127)),
    ("host", (140, 86, 75)),
    ("observation", (148, 103, 189)),
    ("interp", (23, 190, 207)),
    ("tag", (23, 190, 207)),
    ("pass1", (255, 127, 14)),
    ("pass2", (214, 39, 40)),
    ("dpd", (44, 160, 44)),
    ("release_watch", (44, 160, 44)),
    ("monitors", (188, 189, 34)),
]
OTHER = (80, 80, 80)
EMPTY = (255, 255, 255)
SCALE = 6


def group_of(name):
    head = re.split(r"[.$/]", name.lstrip("\\"), maxsplit=1)[0]
    for index, (group, _) in enumerate(GROUPS):
        if head == group:
            return index
    return len(GROUPS)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("expected one flattened module in %s" % args.netlist)
    cells = next(iter(modules.values()))["cells"]

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("cannot parse BEL %r of %s" % (bel, name))
        key = (int(match.group(1)), int(match.group(2)))
        counts = tiles.setdefault(key, [0] * (len(GROUPS) + 1))
        counts[group_of(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit("no placed cell in %s" % args.netlist)

    columns, rows = 126, 95
    width, height = columns * SCALE, rows * SCALE
    pixels = [[0] * (3 * width) for _ in range(height)]
    for y in range(height):
        for x in range(width):
            pixels[y][3 * x:3 * x + 3] = EMPTY
    for (column, row), counts in tiles.items():
        best = max(range(len(counts)), key=lambda index: counts[index])
        colour = GROUPS[best][1] if best < len(GROUPS) else OTHER
        for y in range(row * SCALE, min(height, (row + 1) * SCALE - 1)):
            for x in range(column * SCALE, min(width, (column + 1) * SCALE - 1)):
                pixels[y][3 * x:3 * x + 3] = colour
    write_png(args.png, width, height, pixels)
    print("%d placed cells in %d tiles" % (placed, len(tiles)))


if __name__ == "__main__":
    main()
