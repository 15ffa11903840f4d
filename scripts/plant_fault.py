#!/usr/bin/env python3
"""Write a copy of one RTL file with a fault of tests/bench/review_faults.json planted."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copy")
    args = parser.parse_args()

    faults = json.loads(pathlib.Path(args.faults).read_text())
    if args.run not in faults:
        sys.exit(f"FAIL no fault listed for run {args.run}")
    fault = faults[args.run]
    source = pathlib.Path(fault["file"])
    text = source.read_text()

    # Each edit must match exactly once, or the fault is not the one described
    for old, new in fault["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL {source}: '{old}' found {count} times")
        text = text.replace(old, new)

    target = pathlib.Path(args.out) / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{source} {target}")


if __name__ == "__main__":
    main()
