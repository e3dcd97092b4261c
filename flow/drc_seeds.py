#!/usr/bin/env python3
"""Seeds of sign-off DRC draws that reach the most windows, picked greedily.

Usage: drc_seeds.py NAME COUNT SCREEN_DIR

SCREEN_DIR holds NAME-seedS.windows for each screened seed S and
NAME-seeddefault.windows for the sign-off run's own draw, each a line
'CLIP COLUMN ROW' a window as drc_windows.py places the clips. The default
draw is taken first, then each pick adds the most windows not yet checked.
"""

import re
import sys
from pathlib import Path


def windows(path):
    found = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            sys.exit(f"drc_seeds: unread line in {path}: {line!r}")
        found.add((int(fields[1]), int(fields[2])))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    name, count, folder = sys.argv[1], int(sys.argv[2]), Path(sys.argv[3])
    pool = {}
    for path in folder.glob(f"{name}-seed*.windows"):
        seed = re.fullmatch(rf"{re.escape(name)}-seed(\w+)\.windows", path.name)
        if seed:
            pool[seed.group(1)] = windows(path)
    if "default" not in pool:
        sys.exit(f"drc_seeds: no {name}-seeddefault.windows in {folder}")
    checked = pool.pop("default")
    print(f"{name}: default draw {len(checked)} windows, {len(pool)} seeds screened")
    picked = []
    for _ in range(count):
        seed = max(sorted(pool, key=int), key=lambda key: len(pool[key] - checked))
        gain = len(pool[seed] - checked)
        checked |= pool.pop(seed)
        picked.append(seed)
        print(f"  seed {seed}: {gain} more, {len(checked)} in all")
    reach = set().union(checked, *pool.values())
    print(f"{name}: seeds {' '.join(picked)}, {len(checked)} windows; all screened draws reach {len(reach)}")


if __name__ == "__main__":
    main()
