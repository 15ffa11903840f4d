#!/usr/bin/env python3
"""Write the design description of a patched copy, with its sources under that copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the patched copy's design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, help="core clock period in ns, for a speed grade")
    parser.add_argument("--sdc", help="the grade's main mode constraints")
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.copy.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["model"] = prefix + design["model"]

    # Speed grade
    # Every bench run takes the grade's period, so the bench and the power workload run at it.
    if args.period is not None:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = args.period
                clock["target_ns"] = args.period
        design["bench"]["plusargs"] = [f"{run} +period_ns={args.period}" for run in design["bench"]["plusargs"]]
    if args.sdc is not None:
        design["flow"]["sdc"] = [args.sdc]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
