#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one layout, told apart by
whether the metal change's record lists them as touched."""

import argparse
import re
import sys
from pathlib import Path

NET_NAME = re.compile(r"^\s*-\s+(\S+)", re.M)


def read_nets(path):
    if not Path(path).is_file():
        sys.exit(f"compare_routes: {path} not found")
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"compare_routes: no NETS section in {path}")
    nets = {}
    for block in text[start:end].split(";")[:-1]:
        match = NET_NAME.search(block)
        if match:
            nets[match.group(1)] = " ".join(block.split())
    if not nets:
        sys.exit(f"compare_routes: no net read from {path}")
    return nets


def read_touched(path):
    if not Path(path).is_file():
        sys.exit(f"compare_routes: {path} not found")
    touched = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "rerouted":
            if len(words) != 2:
                sys.exit(f"compare_routes: cannot read '{line}' in {path}")
            touched.add(words[1])
    if not touched:
        sys.exit(f"compare_routes: {path} lists no rerouted net")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after it")
    parser.add_argument("record", help="the metal stage's record, metal.txt")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    touched = read_touched(args.record)
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    others = [name for name in changed if name not in touched]
    unchanged = sorted(touched - set(changed))

    print(f"compare-routes: {len(changed)} nets routed anew ({len(changed) - len(others)} touched "
          f"by the change, {len(others)} others), {len(removed)} removed, "
          f"{len(unchanged)} touched nets with their old routing")
    for name in others:
        print(f"  not touched, routed anew: {name}")
    for name in removed:
        print(f"  removed: {name}")
    for name in unchanged:
        print(f"  touched, routing unchanged: {name}")


if __name__ == "__main__":
    main()
