#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist, and those that drive register-file inputs."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--clock-pins", default="rclk,wclk")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    clock_pins = set(args.clock_pins.split(","))

    failed = False
    for path in args.netlists:
        cells = read_netlist(path)
        drivers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master == args.macro and pin.startswith("rdata_out")):
                    drivers[net] = name
        macros = [name for name, (master, _) in cells.items() if master == args.macro]
        if not macros:
            print(f"FAIL {path}: no {args.macro} instance")
            failed = True
            continue

        # Chains of hold buffers back from each macro input
        on_macros = set()
        inputs = 0
        for name in macros:
            for pin, connection in cells[name][1].items():
                if pin in clock_pins or pin.startswith("rdata_out"):
                    continue
                for net in connection.strip("{}").split(","):
                    net = net.strip()
                    inputs += 1
                    while net in drivers and drivers[net].startswith(args.prefix):
                        on_macros.add(drivers[net])
                        net = cells[drivers[net]][1].get("A")
        total = sum(1 for name in cells if name.startswith(args.prefix))
        print(f"{path}: {total} hold buffers, {len(on_macros)} on {inputs} inputs of {len(macros)} macros")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
