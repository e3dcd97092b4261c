#!/usr/bin/env python3
"""Figures of revision B's change in each layout, from the change records, as a reStructuredText table."""

import argparse
import re
import sys
from pathlib import Path

CHAIN = re.compile(r"^scan: chain (\d+), (\S+), (\d+) flops \(before (\d+)\)$")
KINDS = ("added", "removed", "freed", "moved", "clock", "chain", "repair", "resized", "rerouted")


def read_record(path):
    if not path.is_file():
        raise ValueError(f"record {path} not found")
    counts = {kind: 0 for kind in KINDS}
    leaves = set()
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#") or line == "revision B":
            continue
        kind = line.split()[0]
        if kind == "scan:":
            match = CHAIN.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unread chain line")
            chain, domain, after, before = match.groups()
            chains.setdefault(domain, []).append((int(before), int(after)))
            continue
        if kind not in counts:
            raise ValueError(f"{path}:{number}: unread line")
        counts[kind] += 1
        if kind == "clock":
            leaves.add(line.split()[2])
    if not chains:
        raise ValueError(f"{path} has no chain lines")
    return counts, leaves, chains


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("entries", nargs="+", help="LABEL=RECORD for each layout")
    args = parser.parse_args()
    rows = []
    try:
        for entry in args.entries:
            label, _, record = entry.partition("=")
            if not record:
                raise ValueError(f"entry {entry} is not LABEL=RECORD")
            counts, leaves, chains = read_record(Path(record))
            chain_text = "; ".join(
                f"{domain} {span([b for b, a in pairs])} before, {span([a for b, a in pairs])} after"
                for domain, pairs in sorted(chains.items()))
            rows.append([label, str(counts["added"]), str(counts["removed"]), str(counts["freed"]),
                         str(counts["repair"]), str(counts["resized"]), str(counts["rerouted"]),
                         f"{counts['clock']} on {len(leaves)}", chain_text])
    except ValueError as error:
        print(f"revb-figures: ERROR, {error}")
        return 1
    header = ["Layout", "Cells added", "Removed", "Spares freed", "Repair cells", "Resized",
              "Nets rerouted", "New clock sinks on leaves", "Chain lengths (flops)"]
    print(".. list-table:: Figures of the change")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
