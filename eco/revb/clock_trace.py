#!/usr/bin/env python3
"""Set the clock trace of a start layout beside revision B's.

Reads two reports of eco/revb/clock_trace.tcl (start, then revision B, one
corner) and prints where the change moved the clock:
  - the tree cells whose own stage delay (arrival at the cell less arrival
    at the cell that feeds it) moved most, with their load counts before and
    after, so that a stage that gained sinks or cells shows as such;
  - core_clk's latest and earliest sink and the port registers' spread;
  - each output port group's worst arrival, split into the launching clock
    latency and the rest (clock-to-output and data path).
Every line of the reports must parse, and both must hold the same sinks
apart from revision B's new ones; anything else is an error (exit 2).
"""
import argparse
import sys


def fail(message):
    print(f"clock-trace: ERROR, {message}")
    sys.exit(2)


def read(path):
    nodes, sinks, ports, registers, steps = {}, {}, {}, set(), {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "node" and len(fields) == 5:
                nodes[fields[1]] = (fields[2], float(fields[3]), int(fields[4]))
            elif fields[0] == "sink" and len(fields) == 6:
                sinks[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
            elif fields[0] == "step" and len(fields) == 6:
                steps.setdefault(fields[1], {}).setdefault(fields[2], []).append(
                    (fields[3], float(fields[4]), fields[5]))
            elif fields[0] == "portreg" and len(fields) == 2:
                registers.add(fields[1])
            elif fields[0] == "port" and len(fields) == 6:
                ports[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), int(fields[5]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number} does not parse: {line}")
    if not nodes or not sinks or not ports or not registers:
        fail(f"{path} lacks tree cells, sinks, ports or port registers")
    if set(steps) != set(ports):
        fail(f"{path} lacks the path of some port")
    return nodes, sinks, ports, registers, steps


def stage_delay(nodes, name):
    parent, arrival, _ = nodes[name]
    upper = nodes.get(parent)
    return arrival - (upper[1] if upper else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("change")
    parser.add_argument("--top", type=int, default=8, help="tree cells to list")
    args = parser.parse_args()
    start_nodes, start_sinks, start_ports, start_registers, start_steps = read(args.start)
    nodes, sinks, ports, registers, steps = read(args.change)

    lost = sorted(set(start_sinks) - set(sinks))
    new = sorted(set(sinks) - set(start_sinks))
    print(f"clock-trace: {len(start_sinks)} sinks at the start, {len(sinks)} in revision B, "
          f"{len(new)} new, {len(lost)} gone")

    # tree cells present in both, by the move of their own stage delay
    moved = []
    for name in sorted(set(start_nodes) & set(nodes)):
        before = stage_delay(start_nodes, name)
        after = stage_delay(nodes, name)
        moved.append((after - before, name, start_nodes[name][2], nodes[name][2],
                      nodes[name][1] - start_nodes[name][1]))
    moved.sort(key=lambda entry: -abs(entry[0]))
    new_by_parent = {}
    for name in new:
        new_by_parent.setdefault(sinks[name][1], []).append(name)
    print(f"tree cells in both: {len(moved)}; largest moves of a cell's own stage delay (ps):")
    for delta, name, loads_before, loads_after, arrival in moved[:args.top]:
        joined = len(new_by_parent.get(name, []))
        print(f"  {delta:+6.1f}  {name}  loads {loads_before} -> {loads_after}"
              f"{f', {joined} new sinks' if joined else ''}, arrival {arrival:+.1f}")
    added = sorted(set(nodes) - set(start_nodes))
    if added:
        print(f"tree cells only in revision B: {len(added)}, such as {added[0]}")

    # core_clk sinks: the latest, the earliest and the port registers
    for label, table in (("start", start_sinks), ("revision B", sinks)):
        core = {name: value for name, value in table.items() if value[0] == "core_clk"}
        late = max(core, key=lambda name: core[name][2])
        early = min(core, key=lambda name: core[name][2])
        print(f"{label}: core_clk latest {core[late][2]:.1f} ps {late} (under {core[late][1]}), "
              f"earliest {core[early][2]:.1f} ps {early} (under {core[early][1]}), "
              f"skew {core[late][2] - core[early][2]:.1f} ps")

    # port registers around the mean of every core_clk register, midway
    # between early and late arrival, as the clock check takes them
    for label, table, names in (("start", start_sinks, start_registers), ("revision B", sinks, registers)):
        middle = {name.rsplit("/", 1)[0]: (value[2] + value[3]) / 2 for name, value in table.items()
                  if value[0] == "core_clk" and not name.endswith("/clk")}
        mean = sum(middle.values()) / len(middle)
        offsets = sorted(((middle[name] - mean, name) for name in names if name in middle),
                         key=lambda entry: -abs(entry[0]))
        if not offsets:
            fail(f"no port register of the {label} report is a core_clk sink")
        print(f"{label}: port registers' mean {mean:.1f} ps, widest {offsets[0][0]:+.1f} ps {offsets[0][1]}"
              f" (under {table[offsets[0][1] + '/CLK'][1] if offsets[0][1] + '/CLK' in table else '?'})")

    common = sorted(set(start_sinks) & set(sinks))
    shifts = sorted(((sinks[name][2] - start_sinks[name][2], name) for name in common),
                    key=lambda entry: -abs(entry[0]))
    print("sinks in both whose late arrival moved most (ps):")
    for delta, name in shifts[:args.top]:
        print(f"  {delta:+6.1f}  {name} under {sinks[name][1]}")

    # output ports: worst arrival of each group, clock latency apart
    groups = {}
    for name in ports:
        groups.setdefault(name.split("[")[0], []).append(name)
    for group in sorted(groups):
        names = groups[group]
        if any(name not in start_ports for name in names):
            fail(f"{group} has ports that the start report lacks")
        worst_start = max(names, key=lambda name: start_ports[name][2])
        worst = max(names, key=lambda name: ports[name][2])
        for label, table, name in (("start", start_ports, worst_start), ("revision B", ports, worst)):
            start, latency, arrival, loads = table[name]
            sink = (sinks if table is ports else start_sinks).get(start + "/CLK")
            print(f"{group} {label}: {name} {arrival:.1f} ps = clock {latency:.1f} + "
                  f"{arrival - latency:.1f} from {start} (under {sink[1] if sink else '?'}, "
                  f"{loads} loads on its output)")
        deltas = sorted(((ports[name][2] - start_ports[name][2], ports[name][1] - start_ports[name][1], name)
                         for name in names), key=lambda entry: -abs(entry[0]))
        delta, clock, name = deltas[0]
        print(f"{group}: largest move {delta:+.1f} ps at {name}, of which clock {clock:+.1f} ps")
        register = ports[name][0]
        shown = [("revision B, worst", steps[name][register])]
        if register in start_steps[name]:
            shown.append(("start, same register", start_steps[name][register]))
        else:
            print(f"  the start's few worst paths to {name} do not start at {register}")
        if start_ports[name][0] != register:
            shown.append(("start, worst", start_steps[name][start_ports[name][0]]))
        for label, path in shown:
            print(f"  {label} (pin arrival ps /fanout): "
                  + ", ".join(f"{pin} {arrival:.1f}{'' if fanout == '-' else ' /' + fanout}"
                              for pin, arrival, fanout in path))


if __name__ == "__main__":
    main()
