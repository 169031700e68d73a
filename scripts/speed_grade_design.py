#!/usr/bin/env python3
"""Writes a level's design file for a speed grade.

Usage: scripts/speed_grade_design.py DESIGN OUT --src FOLDER --period NS
           --config MK --sdc SDC [--runs JSON ...] [--claimed GPPS]

The design file is the committed one with every source and bench file taken
from FOLDER (the copy of the sources with the patches applied), every bench
run of each bench list added, the core clock's period and target set to NS,
and the flow's configuration and constraints named. --claimed sets the claimed
figure of the design's goal. Nothing else changes.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--src", required=True)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--runs", action="append", default=[])
    parser.add_argument("--claimed", type=float)
    args = parser.parse_args()

    design = json.load(open(args.design))
    prefix = args.src.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    for runs in args.runs:
        design["bench"]["plusargs"].extend(json.load(open(runs))[design["top"]])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}
    if args.claimed is not None:
        design["goal"]["claimed"] = args.claimed
    json.dump(design, open(args.out, "w"), indent=2)
    print(f"wrote {args.out}: clk {args.period} ns, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
