#!/usr/bin/env python3
"""Draws the cells and rerouted wires of revision B over a umq_filter DEF as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (16, 16, 16)
MACRO = (90, 90, 90)
CELL = (38, 48, 64)
WIRE = (0, 210, 255)
NEW_CELL = (255, 40, 200)
FREED = (255, 220, 0)


class Canvas:
    def __init__(self, width, height, scale, origin):
        self.width = width
        self.height = height
        self.scale = scale
        self.origin = origin
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def box(self, x0, y0, x1, y1, color, pad=0):
        x0, x1 = sorted((x0 - self.origin[0], x1 - self.origin[0]))
        y0, y1 = sorted((y0 - self.origin[1], y1 - self.origin[1]))
        left = max(int(x0 * self.scale) - pad, 0)
        right = min(int(x1 * self.scale) + pad, self.width - 1)
        top = max(self.height - 1 - int(y1 * self.scale) - pad, 0)
        bottom = min(self.height - 1 - int(y0 * self.scale) + pad, self.height - 1)
        for row in range(top, bottom + 1):
            self.rows[row][3 * left:3 * right + 3] = bytes(color) * (right - left + 1)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def fail(message):
    sys.exit(f"picture: {message}")


def read_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


def plain(name):
    return name.replace("\\", "")


def segments(body, unit):
    # A '*' repeats the coordinate of the previous point of the same statement.
    for points in re.findall(r"(?:ROUTED|NEW) \S+((?: \( [^()]*\))+)", body):
        previous = None
        for point in re.findall(r"\( (\S+) (\S+)", points):
            current = tuple(previous[axis] if value == "*" else int(value)
                            for axis, value in enumerate(point))
            if previous:
                yield tuple(value / unit for value in previous + current)
            previous = current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    # Cell sizes
    sizes = {}
    for path in arguments.lef:
        for name, size_x, size_y in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read_text(path), re.M | re.S):
            sizes.setdefault(name, (float(size_x), float(size_y)))

    # Layout
    text = read_text(arguments.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{arguments.def_file} has no units, die area or components")
    unit = float(units.group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routes = {}
    for block in re.split(r"^\s*- ", nets.group(1) if nets else "", flags=re.M)[1:]:
        routes[plain(block.split(None, 1)[0])] = block

    # Change record
    record = {"added": [], "repair": [], "freed": [], "rerouted": []}
    for line in read_text(arguments.record).splitlines():
        words = line.split()
        if len(words) > 1 and words[0] in record:
            record[words[0]].append(plain(words[1]))
    new_cells = record["added"] + record["repair"]

    x0, y0, x1, y1 = (int(value) / unit for value in die.groups())
    scale = arguments.width / (x1 - x0)
    canvas = Canvas(arguments.width, int((y1 - y0) * scale) + 1, scale, (x0, y0))

    # Macros and standard cells
    outlines = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
            components.group(1), re.M):
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        size_x, size_y = sizes[master]
        x, y = int(x) / unit, int(y) / unit
        outlines[plain(name)] = (x, y, x + size_x, y + size_y)
        if master.startswith("fakeram"):
            canvas.box(x, y, x + size_x, y + size_y, MACRO)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            canvas.box(x + size_x / 2, y + size_y / 2, x + size_x / 2, y + size_y / 2, CELL)

    for name in new_cells + record["freed"]:
        if name not in outlines:
            fail(f"{name} of {arguments.record} is not placed in {arguments.def_file}")

    # Rerouted wires
    count = 0
    for name in record["rerouted"]:
        if name not in routes:
            fail(f"net {name} of {arguments.record} is not in {arguments.def_file}")
        wires = list(segments(routes[name], unit))
        if not wires:
            fail(f"net {name} has no routed segment in {arguments.def_file}")
        for wire in wires:
            canvas.box(*wire, WIRE)
        count += len(wires)

    # A pad of one pixel keeps a 0.2 um cell visible at the default width.
    for name in record["freed"]:
        canvas.box(*outlines[name], FREED, pad=1)
    for name in new_cells:
        canvas.box(*outlines[name], NEW_CELL, pad=1)

    canvas.write(arguments.picture)
    print(f"picture: {len(new_cells)} new cells, {len(record['freed'])} freed spares and "
          f"{len(record['rerouted'])} rerouted nets ({count} segments) drawn into {arguments.picture}")


if __name__ == "__main__":
    main()
