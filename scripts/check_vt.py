#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""

import argparse
import re
import sys
from collections import Counter

# Taps, fillers and decaps carry no logic, and macros are no standard cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def components(path):
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"FAIL no COMPONENTS section in {path}")
    declared = int(match.group(1))
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    masters = []
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"FAIL unparsed component: {entry[:100]}")
        masters.append(words[2])
    if len(masters) != declared:
        sys.exit(f"FAIL {path} declares {declared} components and holds {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = Counter()
    excluded = Counter()
    for master in components(args.def_file):
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour.group(1)] += 1
        else:
            excluded[master] += 1

    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"FAIL no standard cells in {args.def_file}")
    share = 100.0 * counts["SL"] / cells
    print(f"{args.def_file}: {cells} standard cells")
    for name in ("L", "SL", "R", "SRAM"):
        if counts[name]:
            print(f"  {name:5s} {counts[name]:7d}  {100.0 * counts[name] / cells:5.1f}%")
    print("  not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(excluded.items())))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% against at most {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
