#!/usr/bin/env python3
"""Worst setup and hold slack of chosen endpoint groups, and the clock arrival
at the sinks of each clock, in two sign-off runs."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Endpoint groups of the register-map change, as sign-off names the pins
GROUPS = [
    ("hrdata ports", ["hrdata[*]"], []),
    ("error_first D", ["u_ahb_regs.error_first*/D"], []),
    ("spare flops D", ["spare_*/D"], []),
    ("other AHB flags D", ["u_ahb_regs.read_*/D", "u_ahb_regs.write_*/D"], []),
    ("every endpoint", ["*"], []),
]
CORNERS = ["SS", "FF"]


def read_table(run, mode, corner):
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"compare_timing: {path} not found")
    rows = []
    sinks = {}
    with path.open() as table:
        for row in csv.reader(table, delimiter="\t"):
            if row and row[0] == "slack":
                if len(row) < 6:
                    sys.exit(f"compare_timing: short slack row in {path}: {row}")
                rows.append((row[1], float(row[4]), row[5], row[6] if len(row) > 6 else ""))
            elif row and row[0] == "sink":
                if len(row) < 4:
                    sys.exit(f"compare_timing: short sink row in {path}: {row}")
                sinks.setdefault(row[1], []).append(float(row[3]) * 1000.0)
    if not rows or not sinks:
        sys.exit(f"compare_timing: no slack or sink rows in {path}")
    return rows, sinks


def pattern_regex(patterns):
    """Names with '*' as the only wildcard, since pin names hold brackets."""
    return re.compile("|".join(".*".join(map(re.escape, pattern.split("*"))) for pattern in patterns) + r"\Z")


def worst(rows, side, ends, starts):
    values = []
    for row_side, slack, endpoint, startpoint in rows:
        if row_side != side:
            continue
        if ends and not pattern_regex(ends).match(endpoint):
            continue
        if starts and not pattern_regex(starts).match(startpoint):
            continue
        values.append(slack)
    return min(values) * 1000.0 if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="folder of the sign-off run before the change")
    parser.add_argument("after", help="folder of the sign-off run after it")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--extra", nargs=2, action="append", default=[],
                        metavar=("LABEL", "ENDPOINT"), help="one more endpoint group")
    args = parser.parse_args()
    groups = GROUPS + [(label, [pattern], []) for label, pattern in args.extra]

    print(f"{'group':28} {'corner':6} {'side':5} {'before':>8} {'after':>8} {'change':>8}")
    arrivals = []
    for corner in CORNERS:
        before, sinks_before = read_table(args.before, args.mode, corner)
        after, sinks_after = read_table(args.after, args.mode, corner)
        arrivals.append((corner, sinks_before, sinks_after))
        for label, ends, starts in groups:
            for side, name in (("max", "setup"), ("min", "hold")):
                old = worst(before, side, ends, starts)
                new = worst(after, side, ends, starts)
                text = [f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in (old, new)]
                change = f"{new - old:+8.1f}" if old is not None and new is not None else f"{'-':>8}"
                print(f"{label:28} {corner:6} {name:5} {text[0]} {text[1]} {change}")

    print()
    print(f"{'clock arrival at sinks':28} {'corner':6} {'':5} {'before':>17} {'after':>17}")
    for corner, sinks_before, sinks_after in arrivals:
        for clock in sorted(sinks_after):
            text = []
            for sinks in (sinks_before, sinks_after):
                values = sinks.get(clock, [])
                text.append(f"{len(values):4} {max(values) - min(values):5.1f} {max(values):6.1f}"
                            if values else f"{'-':>17}")
            print(f"{clock:28} {corner:6} {'':5} {text[0]} {text[1]}")
    print("(sinks, spread and latest arrival in ps; the spread is over every sink of the clock)")


if __name__ == "__main__":
    main()
