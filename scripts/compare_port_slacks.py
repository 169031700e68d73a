#!/usr/bin/env python3
"""Port slacks under the hand-off constraints against those under the committed ones."""

import argparse
import fnmatch
import pathlib
import sys

TOLERANCE_PS = 0.01


def read_slacks(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        kind, name, direction, setup, hold = line.split("\t")
        rows[(kind, name, direction)] = (setup, hold)
    if not rows:
        sys.exit(f"{path}: no slacks")
    return rows


def differs(left, right):
    try:
        return abs(float(left) - float(right)) > TOLERANCE_PS
    except ValueError:
        return left != right


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed", type=pathlib.Path)
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--label", default="")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATTERN",
                        help="leave out the port groups and ports whose names match, and the whole design's row")
    args = parser.parse_args()

    committed = read_slacks(args.committed)
    handoff = read_slacks(args.handoff)
    if args.exclude:
        def kept(key):
            if key[:2] == ("design", "all"):
                return False
            return not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.exclude)
        left_out = {key for key in committed.keys() | handoff.keys() if not kept(key)}
        committed = {key: value for key, value in committed.items() if key not in left_out}
        handoff = {key: value for key, value in handoff.items() if key not in left_out}
        for pattern in args.exclude:
            if not any(key[0] == "port" and fnmatch.fnmatchcase(key[1], pattern) for key in left_out):
                sys.exit(f"{args.label}: no port matches {pattern}")
    faults = [f"only under the committed constraints: {key[0]} {key[1]}" for key in committed.keys() - handoff.keys()]
    faults += [f"only under the hand-off constraints: {key[0]} {key[1]}" for key in handoff.keys() - committed.keys()]

    largest = 0.0
    ports = 0
    for key in sorted(committed.keys() & handoff.keys()):
        for side, left, right in zip(("setup", "hold"), committed[key], handoff[key]):
            if differs(left, right):
                faults.append(f"{key[0]} {key[1]} {side}: {left} committed, {right} hand-off")
            else:
                try:
                    largest = max(largest, abs(float(left) - float(right)))
                except ValueError:
                    pass
        ports += key[0] == "port"

    print(f"{args.label}  {'group':<16} {'dir':<6} {'setup':>10} {'':>10} {'hold':>10} {'':>10}")
    print(f"{args.label}  {'':<16} {'':<6} {'committed':>10} {'hand-off':>10} {'committed':>10} {'hand-off':>10}")
    for key in sorted(committed.keys() & handoff.keys()):
        if key[0] == "port":
            continue
        (setup, hold), (setup_handoff, hold_handoff) = committed[key], handoff[key]
        print(f"{args.label}  {key[1]:<16} {key[2]:<6} {setup:>10} {setup_handoff:>10} {hold:>10} {hold_handoff:>10}")
    if faults:
        print("\n".join(f"FAIL  {fault}" for fault in faults[:20]))
        sys.exit(f"{args.label}: {len(faults)} slacks differ by more than {TOLERANCE_PS} ps")
    excluded = f", {' '.join(args.exclude)} left out" if args.exclude else ""
    print(f"pass  {args.label}: {ports} ports and every group equal within {largest:.3f} ps{excluded}")


if __name__ == "__main__":
    main()
