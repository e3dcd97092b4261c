#!/usr/bin/env python3
"""Free spare cells of a layout, and the spare flops within reach of revision B's new flops."""

import argparse
import os
import re
import sys
from pathlib import Path

REACH = 30.0
FLOPS = ("SDFHx1", "DFFASRHQNx1")
METAL_KEYWORDS = ("revision", "pin", "clock", "chain", "moved", "rerouted")
DOMAINS = {
    "fab_clk": ("fab", 17, (r"u_status_fabric\.core_status", r"u_ahb_regs\.read_")),
    "core_clk": ("core", 32, (r"u_core\.status_", r"u_status_core\.snapshot")),
}
COMPONENT = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) [NSF]+ ;")


def fail(message):
    sys.exit(f"spare_reach: ERROR, {message}")


def read_lines(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return list(enumerate(Path(path).read_text().splitlines(), 1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for _, line in read_lines(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_def(path, sizes):
    lines = read_lines(path)
    unit = next((float(line.split()[3]) for _, line in lines if line.startswith("UNITS DISTANCE")), None)
    start = next((index for index, (_, line) in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if unit is None or start is None:
        fail(f"{path} has no units or no components")
    centres = {}
    for number, line in lines[start + 1:]:
        if line.strip() == "END COMPONENTS":
            return centres
        match = COMPONENT.fullmatch(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
        name, master, x, y = match.groups()
        if master.startswith(("DFF", "SDF")) or name.startswith("spare_"):
            if master not in sizes:
                fail(f"{path}:{number}: no LEF size for {master}")
            width, height = sizes[master]
            centres[name.replace("\\", "")] = (int(x) / unit + width / 2, int(y) / unit + height / 2)
    fail(f"{path} has no END COMPONENTS")


def read_spares(path):
    clusters = {}
    cells = {}
    for number, line in read_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster" and len(words) == 5 and words[2] in ("fab", "core"):
            clusters[words[1]] = words[2]
        elif words[0] == "cell" and len(words) == 6 and words[1] in clusters:
            cells[words[2]] = (clusters[words[1]], words[3].split("_ASAP7")[0])
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not cells:
        fail(f"{path} lists no spare cell")
    return len(clusters), cells


def read_taken(path, cells):
    taken = set()
    for number, line in read_lines(path):
        words = line.split()
        if words[:1] == ["taken"] and len(words) == 6 and words[1] in cells:
            taken.add(words[1])
        elif words and not words[0].startswith("#") and words[0] not in METAL_KEYWORDS:
            fail(f"{path}:{number}: cannot parse '{line}'")
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spare_record")
    parser.add_argument("--metal", help="record of the spares that metal revision 1 took")
    parser.add_argument("--lef", nargs="+", help="standard cell LEFs, by default the kit's under FLOW_HOME")
    arguments = parser.parse_args()

    library = f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef"
    lefs = arguments.lef or [library % vt for vt in ("R", "L", "SL")]
    centres = read_def(arguments.def_file, read_sizes(lefs))
    clusters, cells = read_spares(arguments.spare_record)
    taken = read_taken(arguments.metal, cells) if arguments.metal else set()
    for name in sorted(set(cells) - set(centres))[:1]:
        fail(f"spare {name} of the record is not in {arguments.def_file}")
    free = [name for name in cells if name not in taken and not cells[name][1].startswith("TIE")]
    free_flops = [name for name in free if cells[name][1] in FLOPS]
    print(f"{arguments.def_file}: {clusters} clusters, {len(cells)} spares and ties, {len(taken)} taken")

    # centroids of the logic that the new flops join
    centroids = {}
    for domain, (_, _, patterns) in DOMAINS.items():
        registers = []
        for pattern in patterns:
            names = [name for name in centres if re.search(r"(^|\.)" + pattern, name)]
            if not names:
                fail(f"no register matches {pattern} in {arguments.def_file}")
            registers += names
        centroids[domain] = tuple(sum(centres[name][axis] for name in registers) / len(registers)
                                  for axis in (0, 1))
        print(f"{domain} logic: {len(registers)} registers, centroid (%.1f, %.1f) um" % centroids[domain])

    def in_reach(name, domain):
        (x, y), (centre_x, centre_y) = centres[name], centroids[domain]
        return abs(x - centre_x) + abs(y - centre_y) <= REACH

    # free spares by their cluster's domain
    print(f"{'cluster':8} {'type':12} {'free':>5} {'in reach':>9}")
    for domain, (label, _, _) in DOMAINS.items():
        for kind in sorted({kind for owner, kind in cells.values() if owner == label and kind[:3] != "TIE"}):
            names = [name for name in free if cells[name] == (label, kind)]
            near = sum(in_reach(name, domain) for name in names)
            print(f"{label:8} {kind:12} {len(names):5} {near:9}")

    # A spare flop's clock pin is tied low and a change can hang it on either
    # tree, so flops in reach are counted from every cluster.
    either = sum(any(in_reach(name, domain) for domain in DOMAINS) for name in free_flops)
    print(f"both domains: {sum(entry[1] for entry in DOMAINS.values())} needed, "
          f"{either} free spare flops in reach of either")
    for domain, (_, needed, _) in DOMAINS.items():
        near = sum(in_reach(name, domain) for name in free_flops)
        print(f"{domain}: {needed} needed, {near} free spare flops in reach ({len(free_flops)} free in the layout)")


if __name__ == "__main__":
    main()
