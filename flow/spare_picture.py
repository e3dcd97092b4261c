#!/usr/bin/env python3
"""Draws the spare clusters of a umq_filter DEF over its macros and cells as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (16, 16, 16)
MACRO = (96, 96, 96)
CELL = (40, 90, 160)
SPARE = (255, 64, 64)
FABRIC = (255, 170, 0)
REACH = (150, 40, 40)
TRUNK = (230, 230, 0)


class Canvas:
    def __init__(self, width, height, scale):
        self.width = width
        self.height = height
        self.scale = scale
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, color):
        column = int(x * self.scale)
        row = self.height - 1 - int(y * self.scale)
        if 0 <= column < self.width and 0 <= row < self.height:
            self.rows[row][3 * column:3 * column + 3] = bytes(color)

    def box(self, x0, y0, x1, y1, color):
        step = 1.0 / self.scale
        y = y0
        while y <= y1:
            x = x0
            while x <= x1:
                self.dot(x, y, color)
                x += step
            y += step

    def diamond(self, x, y, radius, color):
        steps = int(4 * radius * self.scale)
        for index in range(steps):
            offset = radius * index / steps
            for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                self.dot(x + sign_x * offset, y + sign_y * (radius - offset), color)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, size_x, size_y in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes.setdefault(name, (float(size_x), float(size_y)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--trunk", type=float, nargs=2, metavar=("Y0", "Y1"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        sys.exit(f"spare_picture: {arguments.def_file} has no units, die area or components")
    unit = float(units.group(1))
    sizes = read_lef_sizes(arguments.lef)

    clusters = {}
    for line in Path(arguments.record).read_text().splitlines():
        words = line.split()
        if words[:1] == ["cluster"]:
            clusters[words[1]] = words[2]
    if not clusters:
        sys.exit(f"spare_picture: no clusters in {arguments.record}")

    scale = arguments.scale
    canvas = Canvas(int(int(die.group(3)) / unit * scale) + 1,
                    int(int(die.group(4)) / unit * scale) + 1, scale)
    spares = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
            components.group(1), re.M):
        x = int(x) / unit
        y = int(y) / unit
        width, height = sizes.get(master, (0.2, 0.27))
        if master.startswith("fakeram"):
            canvas.box(x, y, x + width, y + height, MACRO)
        elif name.startswith("spare_"):
            spares.setdefault(name[6:8], []).append((x + width / 2, y + height / 2))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            canvas.dot(x + width / 2, y + height / 2, CELL)
    if arguments.trunk:
        canvas.box(0.0, arguments.trunk[0], canvas.width / scale, arguments.trunk[1], TRUNK)
    for number, points in spares.items():
        center_x = sum(x for x, _ in points) / len(points)
        center_y = sum(y for _, y in points) / len(points)
        canvas.diamond(center_x, center_y, arguments.reach, REACH)
    for number, points in spares.items():
        color = FABRIC if clusters.get(number) == "fab" else SPARE
        for x, y in points:
            canvas.box(x - 0.5, y - 0.5, x + 0.5, y + 0.5, color)
    canvas.write(arguments.picture)
    print(f"spare_picture: {len(spares)} clusters drawn into {arguments.picture}")


if __name__ == "__main__":
    main()
