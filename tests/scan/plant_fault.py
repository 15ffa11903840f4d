#!/usr/bin/env python3
"""Copies a stitched netlist with one scan fault: a broken link or two swapped SI pins."""

import argparse
import re
import sys

SCAN_REGISTER = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["break", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # SI and QN net of every scan register, and where its SI net is written
    registers = {}
    for match in SCAN_REGISTER.finditer(text):
        end = text.index(";", match.end())
        body = text[match.end() : end]
        si = re.search(r"\.SI\(([^()]*?)\s*\)", body)
        qn = re.search(r"\.QN\(([^()]*?)\s*\)", body)
        if si and qn:
            start = match.end() + si.start(1)
            registers[match.group(2)] = (si.group(1), qn.group(1), start, start + len(si.group(1)))
    by_si = {si: name for name, (si, _, _, _) in registers.items()}

    # A register whose QN feeds the SI of the next one directly, in the middle of the list
    names = sorted(registers)
    pair = None
    for name in names[len(names) // 2 :]:
        following = by_si.get(registers[name][1])
        if following:
            pair = (name, following)
            break
    if pair is None:
        sys.exit("plant_fault: no directly linked scan registers found")
    first, second = pair
    first_name = first.lstrip("\\")
    second_name = second.lstrip("\\")

    edits = []
    if args.fault == "break":
        # The second register's SI is tied low, so the registers from it on lose the chain's input
        edits.append((registers[second][2], registers[second][3], "1'b0"))
        print(f"plant_fault: SI of {second_name} tied low, cut from {first_name}")
    else:
        # The two registers take each other's SI net, so the first one leaves its chain in a
        # loop of its own
        edits.append((registers[first][2], registers[first][3], registers[second][0]))
        edits.append((registers[second][2], registers[second][3], registers[first][0]))
        print(f"plant_fault: SI pins of {first_name} and {second_name} swapped")

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
