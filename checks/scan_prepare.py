#!/usr/bin/env python3
"""Traces the scan chains of a flat umq_filter netlist, or its derivative's, for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(?P<base>\w+_ASAP7_75t_)(?P<flavor>R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s\[\d+\])?)\s*=\s*(\S+(?:\s\[\d+\])?)\s*;", re.M)
CHAIN_LINE = re.compile(r"^scan: chain (\d+), (\S+), (\d+) flops", re.M)
METAL_FIELDS = {"revision": 2, "taken": 6, "clock": 3, "chain": 3, "moved": 5, "pin": 4, "rerouted": 2}


class InputError(Exception):
    """An input that cannot be read, so the check cannot run."""


class ChainError(Exception):
    """A chain that is broken or differs from the chain report."""


def read_kit_models(files):
    """Pins of each kit cell and, for one-input cells, whether it buffers or inverts."""
    models = {}
    for path in map(Path, files):
        if not path.is_file():
            raise InputError(f"cell models {path} not found")
        for match in MODULE.finditer(path.read_text()):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            order = [pin.strip() for pin in (ports or "").split(",") if pin.strip()]
            function = None
            primitive = PRIMITIVE.search(body)
            inputs = [pin for pin in order if directions.get(pin) == "input"]
            outputs = [pin for pin in order if directions.get(pin) == "output"]
            if primitive and len(inputs) == 1 and len(outputs) == 1:
                kind, output, source = primitive.groups()
                if output == outputs[0] and source == inputs[0]:
                    function = (kind, source, output)
            models.setdefault(name, (order, directions, function))
    return models


def read_netlist(path):
    if not Path(path).is_file():
        raise InputError(f"netlist {path} not found")
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net.strip()}
        instances.append((cell, name.strip(), pins))
    assigns = [(left.strip(), right.strip()) for left, right in ASSIGN.findall(text)]
    if not instances:
        raise InputError(f"no cell instances read from {path}")
    return instances, assigns


def read_chain_report(path):
    if not Path(path).is_file():
        raise InputError(f"chain report {path} not found")
    chains = {}
    for number, domain, flops in CHAIN_LINE.findall(Path(path).read_text()):
        chains[int(number)] = (domain, int(flops))
    if not chains:
        raise InputError(f"no chain lines in {path}")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"chain numbers in {path} are not 0 to {len(chains) - 1}: {sorted(chains)}")
    return chains


def plain_name(name):
    """An instance name as Verilog and the database both mean it: no escapes."""
    return re.sub(r"\\(.)", r"\1", name.strip().lstrip("\\"))


def read_metal_record(path):
    """Flops that a metal-only change put into the chains, each with the flop now behind it."""
    if not Path(path).is_file():
        raise InputError(f"metal record {path} not found")
    inserted = {}
    taken = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if METAL_FIELDS.get(fields[0]) != len(fields):
            raise InputError(f"line {number} of {path} cannot be read: {line}")
        if fields[0] == "taken":
            taken.add(plain_name(fields[1]))
        elif fields[0] == "chain":
            inserted[plain_name(fields[1])] = plain_name(fields[2])
    if not taken:
        raise InputError(f"{path} lists no taken spare")
    for flop in inserted:
        if flop not in taken:
            raise InputError(f"{path} chains {flop}, which it does not take")
    return inserted


def base_model(cell, models):
    """The kit model that simulates a cell: itself, or its RVT twin."""
    if cell in models:
        return cell
    match = CELL_SUFFIX.match(cell)
    if match and match["base"] + "R" in models:
        return match["base"] + "R"
    return None


def write_flavor_models(path, cells, models):
    """The kit ships RVT models only, so each LVT or SLVT cell wraps its RVT twin."""
    lines = [f"// Generated by checks/scan_prepare.py: LVT and SLVT cells on the kit's RVT models."]
    for cell in sorted(cells):
        if cell in models:
            continue
        twin = base_model(cell, models)
        if twin is None:
            continue
        order, directions, _ = models[twin]
        lines.append(f"module {cell} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {directions[pin]} {pin};")
        if order:
            connections = ", ".join(f".{pin}({pin})" for pin in order)
            lines.append(f"  {twin} rvt ({connections});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def trace_chains(instances, assigns, models, report, inserted, scan_in, scan_out, spare_prefix):
    loads = {}
    drivers = {}
    scan_flops = set()
    for index, (cell, _, pins) in enumerate(instances):
        twin = base_model(cell, models)
        function = models[twin][2] if twin else None
        for pin, net in pins.items():
            if twin and models[twin][1].get(pin) == "output":
                drivers.setdefault(net, []).append(twin)
        if "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", index))
            scan_flops.add(index)
        if function:
            kind, source, output = function
            if source in pins and output in pins:
                loads.setdefault(pins[source], []).append((kind, pins[output]))
    for target, source in assigns:
        loads.setdefault(source, []).append(("buf", target))

    def scan_loads(net, inverted, depth=0):
        found = []
        if depth > 64:
            return found
        if re.fullmatch(rf"{re.escape(scan_out)}\[\d+\]", net):
            found.append(("port", net, inverted))
        for kind, target in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", target, inverted))
            else:
                found.extend(scan_loads(target, inverted ^ (kind == "not"), depth + 1))
        return found

    chains = {}
    orders = {}
    stitched = set()
    for number, (domain, _) in sorted(report.items()):
        net = f"{scan_in}[{number}]"
        inverted = False
        flops = 0
        order = orders[number] = []
        while True:
            found = scan_loads(net, inverted)
            if len(found) != 1:
                raise ChainError(f"chain {number} breaks after {flops} flops: "
                                 f"{len(found)} scan loads on {net}")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != f"{scan_out}[{number}]":
                    raise ChainError(f"chain {number} ends on {target}")
                break
            if target in stitched:
                raise ChainError(f"chain {number} meets {instances[target][1]} a second time")
            stitched.add(target)
            order.append(plain_name(instances[target][1]))
            flops += 1
            pins = instances[target][2]
            if "QN" in pins:
                net = pins["QN"]
                inverted = not inverted
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise ChainError(f"chain {number} stops at {instances[target][1]}, which drives nothing")
        chains[number] = (domain, flops, inverted)

    # A flop of the metal record adds one to the chain of the flop that it
    # was put ahead of. Every other length must match the chain report.
    added = {}
    for flop, following in sorted(inserted.items()):
        found = [(number, order.index(following)) for number, order in orders.items()
                 if following in order]
        if not found:
            raise ChainError(f"{following}, which the metal record puts behind {flop}, lies on no chain")
        number, position = found[0]
        ahead = orders[number][position - 1] if position > 0 else f"{scan_in}[{number}]"
        if ahead != flop:
            raise ChainError(f"chain {number} has {ahead} ahead of {following}, "
                             f"the metal record puts {flop} there")
        added.setdefault(number, []).append(flop)
    for number, (domain, flops, inverted) in sorted(chains.items()):
        expected = report[number][1] + len(added.get(number, []))
        if flops != expected:
            change = f" and {len(added[number])} from the metal record" if number in added else ""
            raise ChainError(f"chain {number} has {flops} flops in the netlist "
                             f"and {report[number][1]} in the chain report{change}")

    # A spare flop stays off the chains with its SI on a tie cell, a cell
    # whose model has no inputs, or on a constant.
    def tied(net):
        if re.fullmatch(r"1'b[01]", net):
            return True
        cells = drivers.get(net, [])
        return len(cells) == 1 and "input" not in models[cells[0]][1].values()

    spares = {index for index in scan_flops - stitched
              if instances[index][1].lstrip("\\").startswith(spare_prefix)
              and tied(instances[index][2]["SI"])}
    missing = scan_flops - stitched - spares
    if missing:
        names = ", ".join(instances[index][1] for index in sorted(missing)[:5])
        raise ChainError(f"{len(missing)} scan flops lie on no chain ({names})")
    return chains, added, len(spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_report")
    parser.add_argument("out_dir")
    parser.add_argument("cell_models", nargs="+", help="the kit's Verilog models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--metal-record", help="record of the metal-only change, if the netlist has one")
    args = parser.parse_args()

    try:
        models = read_kit_models(args.cell_models)
        instances, assigns = read_netlist(args.netlist)
        report = read_chain_report(args.chain_report)
        inserted = read_metal_record(args.metal_record) if args.metal_record else {}
        chains, added, spares = trace_chains(instances, assigns, models, report, inserted,
                                             args.scan_in, args.scan_out, args.spare_prefix)
    except (InputError, OSError) as error:
        print(f"check-scan: ERROR, {error}")
        return 1
    except ChainError as error:
        print(f"check-scan: FAIL, {error}")
        return 1

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_flavor_models(out_dir / "flavors.v", {cell for cell, _, _ in instances}, models)
    with open(out_dir / "chains.args", "w") as plusargs:
        for number, (domain, flops, inverted) in sorted(chains.items()):
            plusargs.write(f"+chain{number}_length={flops} +chain{number}_invert={int(inverted)}\n")
            extra = f", {', '.join(added[number])} of the metal record included" if number in added else ""
            print(f"chain {number}: {flops} flops on {domain}, "
                  f"{'inverting' if inverted else 'not inverting'}{extra}")
    print(f"{spares} spare scan flops with a tied SI left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
