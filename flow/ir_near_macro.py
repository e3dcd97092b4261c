#!/usr/bin/env python3
"""Static IR drop near one macro, from sign-off's voltage maps of each rail.

Usage: ir_near_macro.py SIGNOFF_IR_DIR DEF INSTANCE MARGIN_UM [VOLTS]

Reads RAIL.voltage.csv of every rail in the folder (instance, terminal,
layer, x, y, voltage) and the macro's box from the DEF, and reports for
each rail the worst drop among the instances inside the box grown by the
margin, the macro's own, and the worst of the die.
"""

import csv
import os
import re
import sys
from pathlib import Path


def macro_box(def_path, instance):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{def_path}: no UNITS line")
    scale = float(units.group(1))
    escaped = re.escape(instance)
    found = re.search(rf"^\s*- {escaped} (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not found:
        raise ValueError(f"{def_path}: no placed instance {instance}")
    master = found.group(1)
    x, y = float(found.group(2)) / scale, float(found.group(3)) / scale
    return master, x, y


def main(arguments):
    if len(arguments) not in (4, 5):
        print(__doc__.strip().splitlines()[2])
        return 2
    folder, def_path, instance, margin = Path(arguments[0]), arguments[1], arguments[2], float(arguments[3])
    volts = float(arguments[4]) if len(arguments) == 5 else 0.63
    try:
        master, x0, y0 = macro_box(def_path, instance)
        lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef" / f"{master}.lef"
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef.read_text()) if lef.is_file() else None
        if not size:
            raise ValueError(f"no SIZE for {master}")
        x1, y1 = x0 + float(size.group(1)), y0 + float(size.group(2))
        rails = sorted(folder.glob("*.voltage.csv"))
        if not rails:
            raise ValueError(f"{folder}: no voltage maps")
        lines = [f"ir near {instance} ({master}, {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f} um, "
                 f"margin {margin:.1f} um), from {folder}"]
        for rail in rails:
            name = rail.name.split(".")[0]
            ground = name.upper().startswith("VSS")
            near = die = own = None
            with rail.open() as channel:
                rows = list(csv.DictReader(channel))
            if not rows:
                raise ValueError(f"{rail}: no rows")
            for row in rows:
                voltage = float(row["Voltage"])
                drop = voltage if ground else volts - voltage
                x, y = float(row["X location"]), float(row["Y location"])
                die = drop if die is None else max(die, drop)
                if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                    near = drop if near is None else max(near, drop)
                if row["Instance"].replace("\\", "") == instance:
                    own = drop
            if near is None or own is None:
                raise ValueError(f"{rail}: no point at {instance}")
            lines.append(f"  {name}: near {100 * near / volts:.2f}% ({1000 * near:.2f} mV), "
                         f"the macro's pin {100 * own / volts:.2f}%, die worst {100 * die / volts:.2f}%")
    except (OSError, ValueError, KeyError) as error:
        print(f"ir-near-macro: ERROR, {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
