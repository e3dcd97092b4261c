#!/usr/bin/env python3
"""Compares the outline and pin shapes of two LEF abstracts of umq_filter or its derivative."""

import re
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO (\S+)$(.*?)^END \1$", re.M | re.S)
PIN = re.compile(r"^  PIN (\S+)$(.*?)^  END \1$", re.M | re.S)


class AbstractError(Exception):
    """An abstract that cannot be read."""


def read_abstract(path):
    if not Path(path).is_file():
        raise AbstractError(f"{path} not found")
    macros = MACRO.findall(Path(path).read_text())
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise AbstractError(f"{path}: no SIZE in {name}")
    pins = {}
    for pin, text in PIN.findall(body):
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise AbstractError(f"{path}: pin {pin} has a shape before its layer")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        if not shapes:
            raise AbstractError(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        raise AbstractError(f"{path}: no pins in {name}")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main(arguments):
    # A derivative that takes another block's place has a macro name of its
    # own, given after --macro, and every pin and the outline of the other.
    macro_name = None
    if len(arguments) == 4 and arguments[2] == "--macro":
        macro_name = arguments[3]
        arguments = arguments[:2]
    if len(arguments) != 2:
        print("usage: compare_abstract.py REFERENCE.lef NEW.lef [--macro NAME]")
        return 2
    try:
        reference = read_abstract(arguments[0])
        new = read_abstract(arguments[1])
    except (AbstractError, ValueError) as error:
        print(f"compare-abstract: ERROR, {error}")
        return 1

    faults = []
    if new[0] != (macro_name or reference[0]):
        faults.append(f"macro {new[0]} is not {macro_name or reference[0]}")
    if reference[1] != new[1]:
        faults.append(f"size {new[1][0]} x {new[1][1]} is not {reference[1][0]} x {reference[1][1]}")
    for pin in sorted(set(reference[2]) | set(new[2])):
        if pin not in new[2]:
            faults.append(f"pin {pin} is missing")
        elif pin not in reference[2]:
            faults.append(f"pin {pin} is new")
        elif reference[2][pin] != new[2][pin]:
            faults.append(f"pin {pin} differs in direction, use or shape")
    for fault in faults[:20]:
        print(f"    {fault}")
    figure = (f"{len(new[2])} pins, {new[1][0]} x {new[1][1]} um, "
              f"against {arguments[0]}")
    if faults:
        print(f"compare-abstract: FAIL, {len(faults)} differences, {figure}")
        return 1
    print(f"compare-abstract: PASS, outline and every pin shape equal, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
