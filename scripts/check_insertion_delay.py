#!/usr/bin/env python3
"""Holds the insertion delay that the integration notes state to the layout's.

Usage: scripts/check_insertion_delay.py NOTES FIGURES_DIR --caption TEXT

NOTES is the integration notes (reStructuredText). The list-table whose
caption is TEXT gives, for each corner, the mean clk arrival over the top's
registers in whole picoseconds. FIGURES_DIR holds the logs of the clock
figures check of the top (parser_slow.log, parser_typical.log,
parser_fast.log), whose line for the top's own registers under clock clk
gives the layout's mean. Each stated figure must be the layout's, rounded to
the picosecond. A missing table, corner, log or line fails.
"""

import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "parser_slow.log", "typical": "parser_typical.log", "fast": "parser_fast.log"}


def stated(notes, caption):
    lines = notes.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == f".. list-table:: {caption}":
            break
    else:
        return None
    rows = []
    row = None
    for line in lines[index + 1:]:
        if line and not line.startswith(" "):
            break
        match = re.match(r"\s*\* - (.*)$", line)
        if match:
            row = [match[1].strip()]
            rows.append(row)
            continue
        match = re.match(r"\s+- (.*)$", line)
        if match and row is not None:
            row.append(match[1].strip())
    figures = {}
    for row in rows[1:]:
        corner = row[0].split()[0]
        value = re.match(r"([0-9.]+) ps$", row[1]) if len(row) > 1 else None
        if corner in CORNERS and value:
            figures[corner] = float(value[1])
    return figures


def measured(path):
    in_clk = False
    for line in path.read_text().splitlines():
        if re.match(r"^(pass|FAIL)  clock ", line):
            in_clk = line.startswith(("pass  clock clk:", "FAIL  clock clk:"))
            continue
        match = re.match(r"^\s+top\s+(\d+) registers, mean\s+([-0-9.]+)", line)
        if in_clk and match:
            return float(match[2])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("notes", type=pathlib.Path)
    parser.add_argument("figures", type=pathlib.Path)
    parser.add_argument("--caption", required=True)
    args = parser.parse_args()

    failed = 0
    figures = stated(args.notes, args.caption) if args.notes.is_file() else None
    if not figures:
        print(f"FAIL  no table '{args.caption}' with corners in {args.notes}")
        sys.exit(1)
    for corner, log in CORNERS.items():
        path = args.figures / log
        if corner not in figures:
            print(f"FAIL  {corner}: the notes state no insertion delay")
            failed += 1
            continue
        if not path.is_file():
            print(f"FAIL  {corner}: {path} is missing")
            failed += 1
            continue
        value = measured(path)
        if value is None:
            print(f"FAIL  {corner}: no mean arrival of the top's registers under clock clk in {path}")
            failed += 1
            continue
        good = abs(round(value) - figures[corner]) < 0.01
        print(f"{'pass' if good else 'FAIL'}  {corner}: the notes state {figures[corner]:g} ps, the layout's top registers "
              f"arrive at {value:.1f} ps on the mean")
        failed += not good
    print(f"insertion delay: {3 - failed} of 3 corners as stated")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
