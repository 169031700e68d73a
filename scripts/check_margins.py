#!/usr/bin/env python3
"""Flat-timing margins and the tile clock step of a release against the bars of the release before it."""

import argparse
import csv
import decimal
import re
import sys
from decimal import Decimal
from pathlib import Path

# The splitter port groups, by the specification's definition, and the
# registers inside the block; setup at SS, hold at FF, in both modes
GROUPS = ["register to register", "splitter input win_valid", "splitter input win_data",
          "splitter input win_meta", "result output"]
RUNS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
CLOCK_CORNERS = ["slow", "typical", "fast"]
STEP = re.compile(r"neighbouring tiles' mean arrivals differ by up to (-?[0-9.]+)")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def exact(text, where):
    """A figure as written, kept as a decimal so that no comparison rounds it."""
    try:
        value = Decimal(text)
    except decimal.InvalidOperation:
        fail(f"{where}: {text!r} is not a number")
    if not value.is_finite():
        fail(f"{where}: {text!r} is not a finite number")
    return value


def flat_figures(folder):
    """Setup and hold of each flat-timing group, by mode and corner."""
    figures = {}
    for mode, corner, _ in RUNS:
        path = folder / f"{mode}_{corner}.tsv"
        if not path.is_file():
            fail(f"{path} is missing")
        for row in csv.reader(path.open(), delimiter="\t"):
            if not row or row[0].startswith("#") or row[0] in ("file", "run", "reference"):
                continue
            if row[0] not in ("port", "path") or len(row) != 4:
                fail(f"{path}: unread line {row}")
            if row[2] == "none":
                fail(f"{path}: {row[1]} has no constrained path")
            hold = None if row[3] == "none" else exact(row[3], path)
            figures[(mode, corner, row[1])] = {"setup": exact(row[2], path), "hold": hold}
    return figures


def clock_steps(folder):
    steps = {}
    for corner in CLOCK_CORNERS:
        path = folder / f"parser_{corner}.log"
        if not path.is_file():
            fail(f"{path} is missing")
        found = STEP.findall(path.read_text())
        if len(found) != 1:
            fail(f"{path}: {len(found)} clock-step lines, wanted 1")
        steps[corner] = exact(found[0], path)
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bars", type=Path, help="table of the earlier release's figures")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat check's tables")
    parser.add_argument("--figures", type=Path, required=True, help="folder of the level figures' logs")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal("0.1"), help="ps")
    parser.add_argument("--write", metavar="RUN", help="write the bars from these figures, naming the run")
    args = parser.parse_args()

    flat = flat_figures(args.flat)
    steps = clock_steps(args.figures)

    # Bars from a signed-off release
    # Each figure is copied as its table or log writes it, never reformatted,
    # so that the bar is the figure that the check computed.
    if args.write:
        with args.bars.open("w") as out:
            out.write(f"# Margins of {args.write}, the bars that the next release is held to, in ps.\n")
            out.write("# Flat-timing slack of each group exactly as the flat check's tables hold it, and the tile\n")
            out.write("# clock step as the level figures' logs print it, to 0.1 ps.\n")
            out.write("# Written by scripts/check_margins.py --write; do not edit.\n")
            out.write("kind\tmode\tcorner\titem\tcheck\tps\n")
            for mode, corner, check in RUNS:
                for group in GROUPS:
                    if (mode, corner, group) not in flat:
                        fail(f"no flat figure for {group}, {mode} at {corner}")
                    out.write(f"flat\t{mode}\t{corner}\t{group}\t{check}\t{flat[(mode, corner, group)][check]}\n")
            for corner in CLOCK_CORNERS:
                out.write(f"clock\tfunc\t{corner}\ttile clock step\tstep\t{steps[corner]}\n")
        print(f"wrote {args.bars}")
        return

    if not args.bars.is_file():
        fail(f"{args.bars} is missing")
    rows = [row for row in csv.reader(args.bars.open(), delimiter="\t") if row and not row[0].startswith("#")]
    if not rows or rows[0] != ["kind", "mode", "corner", "item", "check", "ps"]:
        fail(f"{args.bars}: no header line")
    failed = 0
    for row in rows[1:]:
        if len(row) != 6:
            fail(f"{args.bars}: unread line {row}")
        kind, mode, corner, item, check, value = row
        bar = exact(value, args.bars)
        if kind == "flat":
            if (mode, corner, item) not in flat or check not in ("setup", "hold"):
                fail(f"no flat figure for {item} {check}, {mode} at {corner}")
            figure = flat[(mode, corner, item)][check]
            if figure is None:
                fail(f"no {check} figure for {item}, {mode} at {corner}")
            good = figure >= bar - args.tolerance
            rule = f"at least {bar - args.tolerance} (bar {bar})"
        elif kind == "clock":
            figure = steps[corner]
            good = abs(figure - bar) <= args.tolerance
            rule = f"within {args.tolerance} of {bar}"
        else:
            fail(f"{args.bars}: unknown kind {kind}")
        print(f"{'pass' if good else 'FAIL'}  {item:28s} {mode:5s} {corner:7s} {check:5s} {figure:>10}, {rule}")
        failed += not good
    print(f"margins: {failed} of {len(rows) - 1} below their bars")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
