#!/usr/bin/env python3
"""Change points of a functional ECO and the cones that serve them, from the new synthesis."""

import argparse
import json
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.S | re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.S | re.M)
POINT = re.compile(r"^(?P<name>.+):(?P<pin>data|D)$")


class InputError(Exception):
    """An input that cannot be read, so no change can be made from it."""


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in map(Path, lef_files):
        if not path.is_file():
            raise InputError(f"LEF {path} not found")
        for macro, body in MACRO.findall(path.read_text()):
            pins = directions.setdefault(macro, {})
            for pin, text in PIN.findall(body):
                found = re.search(r"DIRECTION\s+(\w+)", text)
                pins[pin] = found.group(1) if found else "INPUT"
    return directions


def read_netlist(path, directions):
    if not Path(path).is_file():
        raise InputError(f"netlist {path} not found")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = HEADER.search(text)
    if not header:
        raise InputError(f"no module in {path}")
    if re.search(r"^\s*assign\s", text, re.M):
        raise InputError(f"{path} holds assign statements, which this script does not read")
    ports = {}
    for kind, _, high, low, names in DECLARATION.findall(text):
        if kind == "wire":
            continue
        for name in (plain(n) for n in names.split(",")):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = kind
    cells = {}
    body = text[header.end():]
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "endmodule"):
            continue
        if master not in directions:
            raise InputError(f"{plain(name)}: no LEF for {master}")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{") and net.endswith("}"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                bits = [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]
            else:
                bits = [(pin, net)]
            for bit, bit_net in bits:
                if bit not in directions[master]:
                    raise InputError(f"{plain(name)}: {master} has no pin {bit}")
                if bit_net:
                    if "'" in bit_net or "{" in bit_net:
                        raise InputError(f"{plain(name)}/{bit}: unread connection {bit_net}")
                    pins[bit] = plain(bit_net)
        cells[plain(name)] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden", help="netlist of the new synthesis")
    parser.add_argument("report", help="equivalence report between the start netlist and the golden")
    parser.add_argument("output", help="change file for the layout stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--listed", help="registers whose next state the change alters, one a line")
    parser.add_argument("--share", metavar="START_NETLIST",
                        help="join start-layout nets proved equal to a cone's nets instead of copying them")
    parser.add_argument("--liberty", nargs="+", default=[], help="cell functions, with --share")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves the nets equal, with --share")
    args = parser.parse_args()
    try:
        directions = read_directions(args.lef)
        ports, cells = read_netlist(args.golden, directions)
        if not Path(args.report).is_file():
            raise InputError(f"report {args.report} not found")
        report = json.loads(Path(args.report).read_text())
        diagnosis = report.get("diagnosis")
        if not isinstance(diagnosis, dict) or "unmatched" not in diagnosis or "failing" not in diagnosis:
            raise InputError(f"{args.report} has no diagnosis with unmatched registers and failing points")
        if diagnosis.get("undecided"):
            raise InputError(f"{args.report} leaves {diagnosis['undecided']} points undecided")
    except (InputError, json.JSONDecodeError) as error:
        print(f"revb-cones: ERROR, {error}")
        return 1

    def is_register(master):
        return master.startswith(("DFF", "SDF"))

    def is_macro(master):
        return master.startswith("fakeram")

    # Start nets that a cone may join: none of a spare, of a clock gate or of
    # an output port.
    sharer = None
    if args.share:
        import share
        try:
            trees = {cell: {pin: share.parse_function(text) for pin, text in pins.items()}
                     for cell, pins in share.read_functions(args.liberty).items()}
            start_ports, start_cells = read_netlist(args.share, directions)

            def is_leaf(master):
                return is_register(master) or is_macro(master) or master.startswith("ICG")

            outputs = {name for name, kind in start_ports.items() if kind == "output"}

            def excluded(cell, net):
                return cell.startswith("spare_") or net in outputs

            sharer = share.Sharer(share.Netlist("golden", ports, cells, directions, trees, is_leaf),
                                  share.Netlist("start", start_ports, start_cells, directions, trees, is_leaf),
                                  args.solver, excluded)
        except (share.ShareError, InputError) as error:
            print(f"revb-cones: ERROR, {error}")
            return 1

    # drivers and loads of every golden net
    driver = {name: ("port", name) for name, kind in ports.items() if kind == "input"}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                if net in driver:
                    print(f"revb-cones: ERROR, {net} has two drivers")
                    return 1
                driver[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    new_registers = sorted(entry["register"] for entry in diagnosis["unmatched"] if entry["design"] == "golden")
    for name in new_registers:
        if name not in cells or not is_register(cells[name][0]):
            print(f"revb-cones: ERROR, unmatched register {name} is no register of the golden")
            return 1
        if set(cells[name][1]) - {"D", "CLK", "QN"}:
            print(f"revb-cones: ERROR, new register {name} has pins beyond D, CLK and QN")
            return 1
    new_set = set(new_registers)

    # Points: every failing point, the D pin of each new register, and every
    # output, register D pin or macro input whose cone reaches a new register.
    points = {}
    for entry in diagnosis["failing"]:
        golden = entry["golden"]
        match = POINT.match(golden)
        if match and match.group("name") in cells:
            points[(match.group("name"), "D")] = "failing"
        elif golden in ports and ports[golden] == "output":
            points[("port", golden)] = "failing"
        else:
            print(f"revb-cones: ERROR, failing point {golden} is no register input or output port")
            return 1
    for name in new_registers:
        points[(name, "D")] = "new register"

    # Listed registers. The sweep runs from reset and cannot reach every state
    # in which the change alters a next state, so those registers are named.
    if args.listed:
        if not Path(args.listed).is_file():
            print(f"revb-cones: ERROR, list {args.listed} not found")
            return 1
        for line in Path(args.listed).read_text().splitlines():
            listed = line.split("#")[0].strip()
            if not listed:
                continue
            found = [name for name, (master, _) in cells.items()
                     if is_register(master) and (name.split("$")[0] == listed
                                                 or name.split("$")[0].endswith("." + listed))]
            if len(found) != 1:
                print(f"revb-cones: ERROR, listed register {listed} matches {len(found)} registers of the golden")
                return 1
            if found[0] not in new_set:
                points.setdefault((found[0], "D"), "listed")

    reach_memo = {}

    def reaches_new(net, depth=0):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = False
        source = driver.get(net)
        found = False
        if source and source[0] == "cell":
            master, pins = cells[source[1]]
            if is_register(master) or is_macro(master):
                found = source[1] in new_set
            else:
                found = any(reaches_new(pins[pin], depth + 1) for pin in pins
                            if directions[master][pin] != "OUTPUT")
        reach_memo[net] = found
        return found

    sys.setrecursionlimit(100000)
    for name, kind in ports.items():
        if kind == "output" and reaches_new(name) and ("port", name) not in points:
            points[("port", name)] = "reads a new register"
    for name, (master, pins) in cells.items():
        if name in new_set:
            continue
        if is_register(master) and "D" in pins and reaches_new(pins["D"]) and (name, "D") not in points:
            points[(name, "D")] = "reads a new register"
        if is_macro(master):
            for pin, net in pins.items():
                if directions[master][pin] != "OUTPUT" and reaches_new(net):
                    points[(name, pin)] = "reads a new register"

    # cones, back to registers, macros and input ports
    copied = {}
    shared = {}
    references = {}
    serving = {"point": ""}

    def reference(net):
        if net in references:
            return references[net]
        source = driver.get(net)
        if source is None:
            raise InputError(f"net {net} has no driver in the golden")
        if source[0] == "port":
            ref = f"in {net}"
        else:
            name, pin = source[1], source[2]
            master, pins = cells[name]
            if name in new_set:
                ref = f"new {net}"
            elif is_register(master) or is_macro(master) or master.startswith("ICG"):
                ref = f"pin {name} {pin}"
            elif sharer is not None and (joined := sharer.find(net)) is not None:
                ref = f"pin {joined[0]} {joined[1]}"
                shared[net] = ref
            else:
                ref = f"new {net}"
                copied[name] = (master, pins, serving["point"])
                references[net] = ref
                for input_pin, input_net in pins.items():
                    if directions[master][input_pin] != "OUTPUT":
                        reference(input_net)
        references[net] = ref
        return ref

    lines = [f"# Generated by eco/revb/cones.py from {args.golden} and {args.report}"]
    try:
        point_lines = []
        for (name, pin), reason in sorted(points.items()):
            serving["point"] = pin if name == "port" else f"{name}/{pin}"
            if name == "port":
                point_lines.append(f"point output {pin} {reference(pin)} # {reason}")
            elif name in new_set:
                reference(cells[name][1]["D"])
            else:
                net = cells[name][1].get(pin)
                if net is None:
                    raise InputError(f"point {name}/{pin} is not connected in the golden")
                point_lines.append(f"point pin {name} {pin} {reference(net)} # {reason}")
        for name in new_registers:
            master, pins = cells[name]
            clock = pins.get("CLK")
            if clock not in ports or ports[clock] != "input":
                raise InputError(f"new register {name} is clocked by {clock}, not by a clock port")
            serving["point"] = f"{name}/D"
            lines.append(f"register {name} {master} {clock}")
            lines.append(f"connect {name} D {reference(pins['D'])}")
            if "QN" in pins:
                lines.append(f"connect {name} QN new {pins['QN']}")
        for name in sorted(copied):
            master, pins, point = copied[name]
            lines.append(f"cell {name} {master} {point}")
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    lines.append(f"connect {name} {pin} new {net}")
                else:
                    lines.append(f"connect {name} {pin} {reference(net)}")
        lines.extend(point_lines)
    except InputError as error:
        print(f"revb-cones: ERROR, {error}")
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    kinds = {}
    for reason in points.values():
        kinds[reason] = kinds.get(reason, 0) + 1
    print(f"revb-cones: {len(points)} change points ("
          + ", ".join(f"{count} {reason}" for reason, count in sorted(kinds.items()))
          + f"), {len(new_registers)} new registers, {len(copied)} cells copied"
          + ("" if sharer is None else f", {len(shared)} start nets joined ({sharer.proved} proved, "
             f"{sharer.refuted} refuted, {sharer.undecided} undecided)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
