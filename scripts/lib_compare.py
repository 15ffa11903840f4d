#!/usr/bin/env python3
"""Compares the timing arcs of two Liberty models of the block at one input slew and load."""
import argparse
import bisect
import re
import sys


def parse(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
        indices = {key: [float(v) for v in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\)", body)}
        templates[name] = (variables, indices)
    arcs = {}
    for pin, pin_body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", pin_body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", table)
                arcs[key] = (templates.get(template), rows)
    return arcs


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    share = (point - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def value_at(arc, slew, load):
    template, rows = arc
    if template is None:
        return rows[0][0]
    variables, indices = template
    points = {"input_net_transition": slew, "related_pin_transition": slew,
              "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    first = points[variables["variable_1"]]
    if "variable_2" not in variables:
        return interpolate(indices["index_1"], rows[0], first)
    second = points[variables["variable_2"]]
    column = [interpolate(indices["index_2"], row, second) for row in rows]
    return interpolate(indices["index_1"], column, first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--show", type=float, default=1.0, help="smallest change to list, ps")
    args = parser.parse_args()

    before = parse(args.before)
    after = parse(args.after)
    if not before or not after:
        print("FAIL no timing arcs read")
        sys.exit(1)
    missing = sorted(set(before) ^ set(after))
    for key in missing:
        print(f"FAIL arc in one model only: {key}")
    moved = []
    for key in sorted(set(before) & set(after)):
        change = value_at(after[key], args.slew, args.load) - value_at(before[key], args.slew, args.load)
        moved.append((abs(change), change, key))
    moved.sort(reverse=True)
    print(f"{len(moved)} arcs in both, at {args.slew} ps slew and {args.load} fF; largest changes:")
    for size, change, (pin, related, kind, table) in moved:
        if size < args.show:
            break
        print(f"  {change:+8.1f} ps  {pin:24s} {related:10s} {kind:22s} {table}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
