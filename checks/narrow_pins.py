#!/usr/bin/env python3
"""Pins of the narrower revision against the base layout, from the two DEFs."""

import re
import sys
from pathlib import Path

RESULT = re.compile(r"^result_(valid|ready|data\[(\d+)\])$")
PIN = re.compile(r"^\s*- (\S+) \+ NET .*?(\+ SPECIAL)?.*\+ USE (\w+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)

# DEF orientations as maps of a point relative to the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_pins(path):
    """Die box and {port: (layer, x0, y0, x1, y1)} of the signal pins."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"{error.strerror.lower()}: {path}")
    die = DIE.search(text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not die or start < 0 or end < 0:
        raise DefError(f"no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in text[start:end].split(";")[1:]:
        header = PIN.search(entry)
        if not header:
            continue
        name, special, use = header.groups()
        if special or use in ("POWER", "GROUND"):
            continue
        layers = LAYER.findall(entry)
        placement = PLACEMENT.search(entry)
        if len(layers) != 1 or not placement:
            raise DefError(f"port {name} has no single placed shape in {path}")
        layer, *corners = layers[0]
        x, y, orient = placement.groups()
        if orient not in ORIENT:
            raise DefError(f"port {name} has an unknown orientation {orient}")
        ax, ay = ORIENT[orient](int(corners[0]), int(corners[1]))
        bx, by = ORIENT[orient](int(corners[2]), int(corners[3]))
        x, y = int(x), int(y)
        pins[name.replace("\\", "")] = (layer, x + min(ax, bx), y + min(ay, by),
                                        x + max(ax, bx), y + max(ay, by))
    if not pins:
        raise DefError(f"no signal pins in {path}")
    return tuple(int(value) for value in die.groups()), pins


def result_order(name):
    match = RESULT.match(name)
    if match.group(1) == "valid":
        return -2
    if match.group(1) == "ready":
        return -1
    return int(match.group(2))


def main():
    if len(sys.argv) != 3:
        print("usage: narrow_pins.py BASE.def NARROW.def", file=sys.stderr)
        return 2
    try:
        base_die, base = read_pins(sys.argv[1])
        narrow_die, narrow = read_pins(sys.argv[2])
    except DefError as error:
        print(f"check-narrow-pins: ERROR, {error}")
        return 1

    faults = []
    if sorted(base) != sorted(narrow):
        missing = sorted(set(base) ^ set(narrow))
        faults.append(f"port lists differ: {' '.join(missing[:5])}")
    if narrow_die[:2] != base_die[:2] or narrow_die[3] != base_die[3]:
        faults.append(f"die {narrow_die} differs from {base_die} beyond the east edge")
    trim = base_die[2] - narrow_die[2]
    if trim <= 0:
        faults.append(f"east edge not moved in ({trim} dbu)")

    results = sorted((name for name in base if RESULT.match(name)), key=result_order)
    others = [name for name in base if not RESULT.match(name)]

    # every other pin exactly in place
    moved = [name for name in others if name in narrow and narrow[name] != base[name]]
    for name in moved[:10]:
        faults.append(f"{name} moved from {base[name]} to {narrow[name]}")

    # result pins on the new east edge, in order and at the base spacing
    off_edge = [name for name in results if name in narrow
                and (narrow[name][0] != base[name][0] or narrow[name][3] != narrow_die[2]
                     or narrow[name][3] - narrow[name][1] != base[name][3] - base[name][1])]
    for name in off_edge[:10]:
        faults.append(f"{name} is not on the new east edge: {narrow[name]}")
    base_y = [base[name][2] for name in results]
    narrow_y = [narrow[name][2] for name in results if name in narrow]
    base_steps = sorted({upper - lower for lower, upper in zip(base_y, base_y[1:])})
    narrow_steps = sorted({upper - lower for lower, upper in zip(narrow_y, narrow_y[1:])})
    if narrow_y != base_y:
        shifted = sum(1 for old, new in zip(base_y, narrow_y) if old != new)
        faults.append(f"{shifted} result pins changed their y coordinate")
    if narrow_steps != base_steps or any(step <= 0 for step in narrow_steps):
        faults.append(f"result pin steps {narrow_steps} dbu, base {base_steps} dbu")

    print(f"base    {sys.argv[1]}, die x to {base_die[2]} dbu")
    print(f"narrow  {sys.argv[2]}, die x to {narrow_die[2]} dbu")
    print(f"other pins {len(others)}, moved {len(moved)}")
    print(f"result pins {len(results)}, off the new edge {len(off_edge)}, "
          f"steps {narrow_steps} dbu (base {base_steps})")
    for fault in faults:
        print(f"  {fault}")
    figure = (f"{len(others)} pins in place, {len(results)} result pins moved "
              f"{trim} dbu west with their order and pitch")
    if faults:
        print(f"check-narrow-pins: FAIL, {len(faults)} faults")
        return 1
    print(f"check-narrow-pins: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
