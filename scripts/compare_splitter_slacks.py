#!/usr/bin/env python3
"""Splitter port slacks under the top's plain constraints against the flat-timing check's figures."""

import argparse
import filecmp
import os
import pathlib
import re
import sys

from compare_port_slacks import TOLERANCE_PS, read_slacks

# The plain files count from sign-off's reference register and the flat check
# from its own. Many registers lie within a few hundredths of a picosecond of
# the mean, so the two may differ by that much. A larger gap means that one of
# them counts from a register away from the mean.
REFERENCE_TOLERANCE_PS = 0.1

# Each group of the plain timing, the flat check's name for it, and the
# reference arrival that its setup and hold count from, with the sign by which
# a later reference arrival moves the slack
GROUPS = {
    "win_valid": ("splitter input win_valid", (("late", -1), ("early", 1))),
    "win_data": ("splitter input win_data", (("late", -1), ("early", 1))),
    "win_meta": ("splitter input win_meta", (("late", -1), ("early", 1))),
    "results": ("result output", (("early", 1), ("late", -1))),
}


def read_figures(path):
    if not path.is_file():
        sys.exit(f"{path} is missing: run the flat-timing check first")
    files, run, references, groups = {}, {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "file" and len(fields) == 5:
            files[fields[1]] = (pathlib.Path(fields[2]), int(fields[3]), int(fields[4]))
        elif fields[0] == "run" and len(fields) == 3:
            run[fields[1]] = fields[2]
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] in ("port", "path") and len(fields) == 4:
            groups[fields[1]] = (fields[0], fields[2], fields[3])
        else:
            sys.exit(f"{path}:{number}: line not understood: {line}")
    return files, run, references, groups


def read_header_references(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    references = {}
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        match = re.match(r"^# (\S+)\s+(\S+/\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$", line)
        if match:
            references[match[1]] = (match[2], float(match[3]), float(match[4]))
    return references


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plain", type=pathlib.Path, help="splitter slacks under the plain constraints")
    parser.add_argument("flat", type=pathlib.Path, help="figures of the flat-timing check")
    parser.add_argument("--plain-sdc", type=pathlib.Path, required=True, help="the plain constraints, for their reference")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--same", action="append", default=[], metavar="NAME=PATH",
                        help="a file that the flat check must have timed, by content")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    plain = read_slacks(args.plain)
    files, run, flat_references, flat = read_figures(args.flat)
    plain_references = read_header_references(args.plain_sdc)
    faults = []

    # Inputs of the flat run
    for key, wanted in (("mode", args.mode), ("corner", args.corner)):
        if run.get(key) != wanted:
            faults.append(f"the flat figures are of {key} {run.get(key)}, wanted {wanted}")
    for item in args.same:
        name, _, wanted = item.partition("=")
        wanted = pathlib.Path(wanted)
        if name not in files:
            faults.append(f"the flat figures name no file {name}")
            continue
        timed, size, changed = files[name]
        if not wanted.is_file():
            faults.append(f"{wanted} is missing")
        elif not timed.is_file() or (os.path.getsize(timed), int(os.path.getmtime(timed))) != (size, changed):
            faults.append(f"{name} {timed} has changed since the flat run")
        elif not filecmp.cmp(timed, wanted, shallow=False):
            faults.append(f"the flat check timed {name} {timed}, which differs from {wanted}")

    # Reference of the splitter budgets in each
    if "clk" not in plain_references or "clk" not in flat_references:
        sys.exit(f"{args.label}: no reference register of clk in {args.plain_sdc} or {args.flat}")
    plain_pin, plain_early, plain_late = plain_references["clk"]
    flat_pin, flat_early, flat_late = flat_references["clk"]
    offset = {"early": plain_early - flat_early, "late": plain_late - flat_late}
    for side, value in offset.items():
        if abs(value) > REFERENCE_TOLERANCE_PS:
            faults.append(f"the plain {side} reference arrival is {value:+.3f} ps from the flat check's")

    # Worst slack of each group, setup and hold, less the reference offset
    rows = []
    largest = 0.0
    for group, (flat_name, arrivals) in GROUPS.items():
        if flat_name not in flat:
            faults.append(f"the flat figures have no group '{flat_name}'")
            continue
        kind, *flat_values = flat[flat_name]
        if kind != "port":
            faults.append(f"the flat check timed '{flat_name}' with pessimism removal")
        if ("group", group) not in {key[:2] for key in plain}:
            faults.append(f"the plain timing has no group {group}")
            continue
        plain_values = next(value for key, value in plain.items() if key[:2] == ("group", group))
        row = [group]
        for side, plain_value, flat_value, (arrival, sign) in zip(("setup", "hold"), plain_values, flat_values, arrivals):
            shift = sign * offset[arrival]
            row += [plain_value, flat_value, f"{shift:+.3f}"]
            if number(plain_value) is None or number(flat_value) is None:
                faults.append(f"{group} {side}: no slack, {plain_value} plain, {flat_value} flat")
                continue
            difference = abs(number(plain_value) - shift - number(flat_value))
            if difference > TOLERANCE_PS:
                faults.append(f"{group} {side}: {plain_value} plain, {flat_value} flat, "
                              f"{shift:+.3f} from the reference, {difference:.3f} ps apart")
            else:
                largest = max(largest, difference)
        rows.append(row)

    print(f"{args.label}  reference plain {plain_pin} {plain_early:.3f} {plain_late:.3f}, "
          f"flat {flat_pin} {flat_early:.3f} {flat_late:.3f}")
    print(f"{args.label}  {'group':<10} {'setup':>10} {'':>10} {'':>8} {'hold':>10} {'':>10} {'':>8}")
    print(f"{args.label}  {'':<10} {'plain':>10} {'flat':>10} {'offset':>8} {'plain':>10} {'flat':>10} {'offset':>8}")
    for row in rows:
        widths = (10, 10, 8, 10, 10, 8)
        print(f"{args.label}  {row[0]:<10} " + " ".join(f"{value:>{width}}" for value, width in zip(row[1:], widths)))
    if faults:
        print("\n".join(f"FAIL  {fault}" for fault in faults))
        sys.exit(f"{args.label}: {len(faults)} faults against the flat check")
    print(f"pass  {args.label}: {len(rows)} splitter port groups equal to the flat check within {largest:.3f} ps "
          f"after the reference offset")


if __name__ == "__main__":
    main()
