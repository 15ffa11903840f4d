#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy, with its sources under that copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the patched copy's design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.copy.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
