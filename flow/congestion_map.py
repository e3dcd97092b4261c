#!/usr/bin/env python3
"""Draws the global-route congestion map that flow/region_congestion.tcl writes, as a PNG."""

import csv
import struct
import sys
import zlib

SCALE = 4  # pixels per um


def colour(use):
    """Black at no use, through blue and green to red at 100% and above."""
    level = max(0.0, min(use / 100.0, 1.0))
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 160)), (0.5, (0, 160, 0)),
             (0.75, (230, 210, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py MAP.csv OUT.png")
    entries = {"die": [], "gcell": [], "macro": []}
    with open(sys.argv[1], newline="") as source:
        for number, row in enumerate(csv.DictReader(source), start=2):
            try:
                box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
                entries[row["kind"]].append((box, float(row["value"])))
            except (KeyError, ValueError, TypeError):
                sys.exit(f"congestion_map: line {number} of {sys.argv[1]} cannot be read")
    if len(entries["die"]) != 1 or not entries["gcell"]:
        sys.exit(f"congestion_map: {sys.argv[1]} holds no die or no gcells")
    (die_x0, die_y0, die_x1, die_y1), _ = entries["die"][0]
    width = round((die_x1 - die_x0) * SCALE)
    height = round((die_y1 - die_y0) * SCALE)
    pixels = bytearray(width * height * 3)

    def fill(box, rgb, outline=False):
        x0, y0, x1, y1 = (round((value - origin) * SCALE) for value, origin in
                          zip(box, (die_x0, die_y0, die_x0, die_y0)))
        for y in range(max(y0, 0), min(y1, height)):
            for x in range(max(x0, 0), min(x1, width)):
                if outline and x0 < x < x1 - 1 and y0 < y < y1 - 1:
                    continue
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = bytes(rgb)

    for box, use in entries["gcell"]:
        fill(box, colour(use))
    for box, _ in entries["macro"]:
        fill(box, (255, 255, 255), outline=True)
    write_png(sys.argv[2], width, height, pixels)
    worst = max(use for _, use in entries["gcell"])
    print(f"congestion map: {sys.argv[2]}, {len(entries['gcell'])} gcells, worst {worst:.1f}%")


if __name__ == "__main__":
    main()
