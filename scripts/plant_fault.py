#!/usr/bin/env python3
"""Copy a file with one planted fault, for the negative tests of the checks."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("pattern", help="regular expression, matched line by line")
    parser.add_argument("replacement")
    parser.add_argument("--count", type=int, default=1, help="lines to change, from the first match on; 0 for all")
    parser.add_argument("--scale", type=float,
                        help="multiply the last number of each matched line instead of replacing text")
    parser.add_argument("--section", help="regular expression of the lines that open a section")
    parser.add_argument("--holding", help="change only sections that hold a line matching this expression")
    arguments = parser.parse_args()

    if arguments.source.resolve() == arguments.copy.resolve():
        sys.exit("the fault goes into a copy, never into the source")
    expression = re.compile(arguments.pattern)
    section_start = re.compile(arguments.section) if arguments.section else None
    holding = re.compile(arguments.holding) if arguments.holding else None
    changed = []

    def plant(lines, first_number, copy):
        eligible = holding is None or any(holding.search(line) for line in lines)
        for number, line in enumerate(lines, first_number):
            if eligible and expression.search(line) and (arguments.count == 0 or len(changed) < arguments.count):
                if arguments.scale is not None:
                    line = re.sub(r"([-+0-9.eE]+)(\s*)$",
                                  lambda match: f"{float(match[1]) * arguments.scale:g}{match[2]}", line)
                else:
                    line = expression.sub(arguments.replacement, line)
                changed.append(number)
            copy.write(line)

    # Sections are changed whole or not at all, so each is held until the next begins.
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.source) as source, open(arguments.copy, "w") as copy:
        section = []
        section_number = 1
        for number, line in enumerate(source, 1):
            if section_start is None:
                plant([line], number, copy)
                continue
            if section_start.search(line):
                plant(section, section_number, copy)
                section = []
                section_number = number
            section.append(line)
        plant(section, section_number, copy)

    if not changed or (arguments.count and len(changed) != arguments.count):
        sys.exit(f"{arguments.source}: {len(changed)} lines match '{arguments.pattern}', wanted {arguments.count or 'some'}")
    where = f"line {changed[0]}" if len(changed) == 1 else f"{len(changed)} lines from line {changed[0]}"
    print(f"fault planted in {arguments.copy}, {where}")


if __name__ == "__main__":
    main()
