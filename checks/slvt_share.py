#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, against the 35% ceiling."""

import re
import sys
from pathlib import Path

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST", file=sys.stderr)
        return 2
    path = Path(sys.argv[1])
    try:
        text = path.read_text()
    except OSError as error:
        print(f"check-slvt: ERROR, {error.strerror.lower()}: {path}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for base, flavor in CELL.findall(text):
        if not base.startswith(PHYSICAL):
            counts[flavor] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"check-slvt: ERROR, no ASAP7 cells in {path}")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"netlist  {path}")
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:<8} {counts[flavor]:>7}  {100.0 * counts[flavor] / cells:5.1f}%")
    figure = f"{share:.1f}% SLVT ({counts['SL']} of {cells} cells), at most {LIMIT_PCT:.0f}%"
    if share > LIMIT_PCT:
        print(f"check-slvt: FAIL, {figure}")
        return 1
    print(f"check-slvt: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
