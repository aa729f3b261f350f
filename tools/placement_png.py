#!/usr/bin/env python3
"""Draw a small placement picture from the placement list that flow/write_placement.py writes."""
import argparse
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
    ("dac", (0, 0, 128)),
    ("dpd", (44, 160, 44)),
    ("release_watch", (44, 160, 44)),
    ("monitors", (188, 189, 34)),
]
OTHER = (80, 80, 80)
EMPTY = (255, 255, 255)
OUTLINE = (0, 0, 0)
COLUMNS, ROWS = 126, 95
SCALE = 6


def group_of(name):
    head = "dac" if name.startswith("dpd.dac[") else re.split(r"[.$/]", name.lstrip("\\"), maxsplit=1)[0]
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


def read_regions(path):
    """Rectangles of a region table: name, kind, x0, y0, x1, y1 (tiles, inclusive)."""
    regions = []
    with open(path) as handle:
        for number, row in enumerate(handle, 1):
            if not row.strip() or row.startswith("#"):
                continue
            fields = row.rstrip("\n").split("\t")
            try:
                regions.append(tuple(int(value) for value in fields[2:6]))
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: cannot parse '{row.strip()}'")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="placement list: cell, type, BEL")
    parser.add_argument("png")
    parser.add_argument("--regions", help="region table whose rectangles are outlined")
    args = parser.parse_args()

    tiles = {}
    placed = 0
    with open(args.placement) as handle:
        for number, row in enumerate(handle, 1):
            if row.startswith("#"):
                continue
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.placement}:{number}: cannot parse '{row.strip()}'")
            name, _, bel = fields
            if not bel or bel == "None":
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                sys.exit(f"{args.placement}:{number}: cannot parse BEL '{bel}' of {name}")
            key = (int(match.group(1)), int(match.group(2)))
            counts = tiles.setdefault(key, [0] * (len(GROUPS) + 1))
            counts[group_of(name)] += 1
            placed += 1
    if placed == 0:
        sys.exit(f"no placed cell in {args.placement}")

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [list(EMPTY) * width for _ in range(height)]

    def paint(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[y][3 * x:3 * x + 3] = colour

    for (column, row), counts in tiles.items():
        best = max(range(len(counts)), key=lambda index: counts[index])
        colour = GROUPS[best][1] if best < len(GROUPS) else OTHER
        for y in range(row * SCALE, (row + 1) * SCALE - 1):
            for x in range(column * SCALE, (column + 1) * SCALE - 1):
                paint(x, y, colour)

    for x0, y0, x1, y1 in read_regions(args.regions) if args.regions else []:
        left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for x in range(left, right + 1):
            paint(x, top, OUTLINE)
            paint(x, bottom, OUTLINE)
        for y in range(top, bottom + 1):
            paint(left, y, OUTLINE)
            paint(right, y, OUTLINE)

    write_png(args.png, width, height, pixels)
    print(f"{placed} placed cells in {len(tiles)} tiles")


if __name__ == "__main__":
    main()
