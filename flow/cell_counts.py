#!/usr/bin/env python3
"""Cells of a layout netlist by kind, for the run records."""
import re
import sys
from collections import Counter

KINDS = (
    ("spares", lambda name, master: name.startswith("spare_")),
    ("clock buffers", lambda name, master: master.startswith("BUF")
     and re.match(r"(clkbuf_|core_clk_|fab_clk_|clock_pad)", name)),
    ("hold buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("other buffers", lambda name, master: master.startswith("BUF")),
    ("inverters", lambda name, master: master.startswith("INV")),
    ("flops", lambda name, master: re.match(r"(SDF|DFF)", master)),
    ("macros", lambda name, master: master.startswith("fakeram")),
    ("other logic", lambda name, master: True),
)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
SKIP = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")
    text = open(sys.argv[1]).read()
    counts = Counter()
    flavors = Counter()
    cells = 0
    for master, name in INSTANCE.findall(text):
        if master in SKIP:
            continue
        name = name.lstrip("\\")
        cells += 1
        for kind, test in KINDS:
            if test(name, master):
                counts[kind] += 1
                break
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            flavors[match.group(1)] += 1
    if cells == 0:
        sys.exit(f"cell_counts.py: no instances found in {sys.argv[1]}")
    print(f"{sys.argv[1]}: {cells} instances")
    for kind, _ in KINDS:
        print(f"  {kind:14s} {counts[kind]:6d}")
    logic = sum(flavors.values())
    share = 100.0 * flavors["SL"] / logic if logic else 0.0
    print(f"  flavors        L {flavors['L']}, R {flavors['R']}, SL {flavors['SL']} ({share:.1f}% SLVT)")


if __name__ == "__main__":
    main()
