#!/usr/bin/env python3
"""List the testbench runs of design.json as lines of test, seed and plusargs."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("tests", nargs="*", help="only these tests; each must have a run")
    args = parser.parse_args()

    runs = []
    for plusargs in json.load(open(args.design))["bench"]["plusargs"]:
        test = re.search(r"\+test=(\S+)", plusargs)
        seed = re.search(r"\+seed=(\d+)", plusargs)
        if not test or not seed:
            sys.exit(f"FAIL unparsed bench run '{plusargs}'")
        runs.append((test.group(1), seed.group(1), plusargs))

    missing = [test for test in args.tests if test not in {run[0] for run in runs}]
    if missing:
        sys.exit(f"FAIL no run for {' '.join(missing)}")

    for test, seed, plusargs in runs:
        if not args.tests or test in args.tests:
            print(test, seed, plusargs)


if __name__ == "__main__":
    main()
