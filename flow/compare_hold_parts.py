#!/usr/bin/env python3
"""Compares two tables of flow/hold_parts.tcl, such as the estimate before
detailed routing and the extraction of the same layout."""

import argparse
import csv
import statistics
import sys

FIELDS = ("slack", "data", "launch", "capture", "required")


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"compare-hold-parts: {error}")
    if not rows or any(field not in rows[0] for field in FIELDS + ("endpoint",)):
        sys.exit(f"compare-hold-parts: {path} is not a hold parts table")
    table = {}
    for row in rows:
        try:
            table[row["endpoint"]] = {field: float(row[field]) for field in FIELDS} | {
                "start": row["startpoint"]}
        except ValueError:
            sys.exit(f"compare-hold-parts: unreadable row for {row['endpoint']} in {path}")
    return table


def endpoint_class(end, start):
    if "/" not in start or "/" not in end:
        return "port"
    if ".u_macro/" in end:
        return "sram"
    if end.endswith("/SI"):
        return "scan-in"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="table of the first estimate, such as global routes")
    parser.add_argument("second", help="table of the second, such as the extraction")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin in ps")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints of the second to list")
    args = parser.parse_args()

    first = read_table(args.first)
    second = read_table(args.second)
    common = [end for end in second if end in first]
    if not common:
        sys.exit("compare-hold-parts: the tables share no endpoint")

    print(f"{len(common)} endpoints in both; second less first, mean and extremes (ps)")
    print(f"{'class':10} {'ends':>6} {'slack':>22} {'data':>8} {'launch':>8} {'capture':>8} "
          f"{'required':>8} {'under margin':>14}")
    for name in ("scan-in", "port", "sram", "other"):
        ends = [end for end in common if endpoint_class(end, second[end]["start"]) == name]
        if not ends:
            continue
        deltas = {field: [second[end][field] - first[end][field] for end in ends] for field in FIELDS}
        slack = deltas["slack"]
        under = (sum(first[end]["slack"] < args.margin for end in ends),
                 sum(second[end]["slack"] < args.margin for end in ends))
        print(f"{name:10} {len(ends):6d} {statistics.mean(slack):7.2f} [{min(slack):6.1f} {max(slack):5.1f}]"
              + "".join(f" {statistics.mean(deltas[field]):8.2f}" for field in FIELDS[1:])
              + f" {under[0]:6d} {under[1]:6d}")

    print(f"worst {args.worst} of the second: slack and data, first -> second (ps)")
    for end in sorted(common, key=lambda end: second[end]["slack"])[:args.worst]:
        print(f"  {end:60} {first[end]['slack']:7.2f} -> {second[end]['slack']:7.2f}"
              f"   data {first[end]['data']:7.2f} -> {second[end]['data']:7.2f}"
              f"   from {second[end]['start']}")


if __name__ == "__main__":
    main()
