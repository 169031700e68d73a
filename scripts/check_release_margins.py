#!/usr/bin/env python3
"""A release's margins against the bars of the release before it."""

import argparse
import csv
import decimal
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

MARGIN = Decimal("5.0")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
RUNS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
CLOCK_CORNERS = ["slow", "typical", "fast"]
STEP = re.compile(r"neighbouring tiles' mean arrivals differ by up to (-?[0-9.]+)")
BLOCK_SLVT = re.compile(r"SLVT share of the whole block (-?[0-9.]+)%")
REPORT_SLACK = re.compile(r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\b")
COLUMNS = ["kind", "mode", "corner", "item", "check", "rule", "release", "bar", "basis", "widening"]

# Margins to be widened beyond the earlier release's figure
WIDENED_SLACK = {("flat", "shift", "fast", "scan output, core chains", "hold"): ("scan-output-hold", Decimal("5.0"))}
WIDENED_STEP = ("tile-clock-step", Decimal("27.0"))

problems = []


def problem(text):
    print(f"FAIL  {text}")
    problems.append(text)


def exact(text, where):
    try:
        value = Decimal(text)
    except decimal.InvalidOperation:
        problem(f"{where}: {text!r} is not a number")
        return None
    if not value.is_finite():
        problem(f"{where}: {text!r} is not a finite number")
        return None
    return value


def flat_figures(folder):
    """Slack of each flat-timing group in ps, keyed by mode, corner, group and check."""
    figures = {}
    for mode, corner, _ in RUNS:
        path = folder / f"{mode}_{corner}.tsv"
        if not path.is_file():
            problem(f"{path} is missing")
            continue
        settings = {}
        for number, row in enumerate(csv.reader(path.open(), delimiter="\t"), 1):
            where = f"{path}:{number}"
            if not row or row[0].startswith("#") or row[0] in ("file", "reference"):
                continue
            if row[0] == "run" and len(row) == 3:
                settings[row[1]] = row[2]
                continue
            if row[0] not in ("port", "path") or len(row) != 4:
                problem(f"{where}: unread line {row}")
                continue
            group = row[1]
            if (mode, corner, group, "setup") in figures:
                problem(f"{where}: {group} appears twice")
                continue
            for check, text in (("setup", row[2]), ("hold", row[3])):
                figures[(mode, corner, group, check)] = None if text == "none" else exact(text, where)
        if settings != {"mode": mode, "corner": corner}:
            problem(f"{path}: the table says it was run as {settings}, not mode {mode} at {corner}")
    return figures


def level_figures(folder):
    """The tile clock step at each corner and the block's SLVT share, as the top's logs print them."""
    steps = {}
    shares = []
    for corner in CLOCK_CORNERS:
        path = folder / f"parser_{corner}.log"
        if not path.is_file():
            problem(f"{path} is missing")
            continue
        text = path.read_text()
        if f"Figures of parser, corner {corner} " not in text:
            problem(f"{path}: not the figures of parser at {corner}")
            continue
        found = STEP.findall(text)
        if len(found) == 1:
            steps[corner] = exact(found[0], path)
        else:
            problem(f"{path}: {len(found)} clock-step lines, wanted 1")
        found = BLOCK_SLVT.findall(text)
        if len(found) == 1:
            shares.append(exact(found[0], path))
        else:
            problem(f"{path}: {len(found)} lines of the whole block's SLVT share, wanted 1")

    # The share does not depend on the corner, so the worst of the three logs stands for it
    share = max(shares) if len(shares) == len(CLOCK_CORNERS) and None not in shares else None
    return steps, share


def signoff_figures(reports):
    """Worst setup at SS and hold at FF of each level and mode from sign-off's reports, in ps."""
    figures = {}
    for level, path in reports.items():
        if not path.is_file():
            problem(f"{path} is missing")
            continue
        try:
            report = json.loads(path.read_text(), parse_float=Decimal)
        except json.JSONDecodeError as error:
            problem(f"{path}: unreadable, {error}")
            continue
        if report.get("top") != level:
            problem(f"{path}: a report of {report.get('top')!r}, not of {level}")
            continue
        slack_check = report.get("checks", {}).get("slack", {})
        items = {item.get("name"): item.get("text", "") for item in slack_check.get("items", [])}

        for mode, corner, check in RUNS:
            signoff_corner = SIGNOFF_CORNERS[corner]
            where = f"{path}, {check} of {mode} at {signoff_corner}"
            key = f"{check}_slack_{mode}_{signoff_corner}_ns"
            value = report.get("figures", {}).get(key)
            if isinstance(value, bool) or not isinstance(value, (int, Decimal)):
                problem(f"{where}: no figure {key}")
                continue
            worst = Decimal(value)

            # The slack check's items name register and output endpoints apart and round
            # to about five digits, so one lowers the figure only beyond its rounding.
            for name in (f"{check}/{mode}/{signoff_corner}", f"output_{check}/{mode}/{signoff_corner}"):
                match = REPORT_SLACK.match(items.get(name, ""))
                if not match:
                    problem(f"{where}: no item {name} in the slack check")
                    worst = None
                    break
                item = exact(match[1], f"{path}, item {name}")
                if item is None:
                    worst = None
                    break
                if item + Decimal(5).scaleb(item.as_tuple().exponent - 1) < worst:
                    worst = item
            if worst is not None:
                figures[(mode, corner, level, check)] = worst.scaleb(3)
    return figures


def all_figures(arguments):
    figures = {}
    for (mode, corner, level, check), value in signoff_figures({"parse_stage": arguments.tile_report,
                                                                "parser": arguments.top_report}).items():
        figures[("signoff", mode, corner, level, check)] = value
    for (mode, corner, group, check), value in flat_figures(arguments.flat).items():
        if any(run == (mode, corner, check) for run in RUNS):
            figures[("flat", mode, corner, group, check)] = value
    steps, share = level_figures(arguments.figures)
    for corner, value in steps.items():
        figures[("clock", "func", corner, "tile clock step", "step")] = value
    if share is not None:
        figures[("slvt", "func", "any", "SLVT share of the block", "share")] = share
    return figures


def bar_row(key, release):
    """The bar of one figure: rule, bar, basis and the name of its widening."""
    kind = key[0]
    if kind in ("signoff", "flat"):
        if key in WIDENED_SLACK and WIDENED_SLACK[key][1] > release:
            name, target = WIDENED_SLACK[key]
            return "at least", target, "widened", name
        if release >= MARGIN:
            return "at least", MARGIN, "margin", "-"
        return "at least", release, "release", "-"
    if kind == "clock":
        name, target = WIDENED_STEP
        if target < release:
            return "at most", target, "widened", name
        return "at most", release, "release", "-"
    return "at most", release, "release", "-"


def write_bars(path, run, figures):
    missing = [key for key, value in figures.items() if value is None]
    for key in missing:
        problem(f"no figure for {' '.join(key)}")
    if problems:
        print(f"FAIL  {path} not written")
        sys.exit(1)

    with path.open("w") as out:
        out.write(f"# Margins of {run}, the bars that the next release is held to.\n")
        out.write("# Slack is in ps, setup at SS and hold at FF, from sign-off's reports and the flat check's tables.\n")
        out.write("# The tile clock step (ps) and the block's SLVT share (percent) are as the level figures' logs print them.\n")
        out.write(f"# The release column holds each figure as its source writes it. The bar is +{MARGIN} ps of slack, or the\n")
        out.write("# release's figure where that is lower, and a widened row goes back to the release's figure with\n")
        out.write("# --keep-release-bar NAME.\n")
        out.write("# Written by scripts/check_release_margins.py --write; do not edit.\n")
        out.write("\t".join(COLUMNS) + "\n")
        for key, release in figures.items():
            rule, bar, basis, name = bar_row(key, release)
            out.write("\t".join([*key, rule, str(release), str(bar), basis, name]) + "\n")
    print(f"wrote {path}, {len(figures)} bars")


def read_bars(path, keep):
    if not path.is_file():
        print(f"FAIL  {path} is missing")
        sys.exit(1)
    rows = [row for row in csv.reader(path.open(), delimiter="\t") if row and not row[0].startswith("#")]
    if not rows or rows[0] != COLUMNS:
        print(f"FAIL  {path}: no header line")
        sys.exit(1)
    bars = {}
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            print(f"FAIL  {path}: unread line {row}")
            sys.exit(1)
        entry = dict(zip(COLUMNS, row))
        key = tuple(row[:5])
        release = exact(entry["release"], path)
        bar = exact(entry["bar"], path)
        if release is None or bar is None or entry["rule"] not in ("at least", "at most") or key in bars:
            print(f"FAIL  {path}: unread line {row}")
            sys.exit(1)
        bars[key] = dict(entry, release=release, bar=bar)
    widenings = {entry["widening"] for entry in bars.values() if entry["basis"] == "widened"}
    for name in keep:
        if name not in widenings:
            print(f"FAIL  {path}: no widened bar named {name}")
            sys.exit(1)
    return bars


def check(arguments, figures):
    bars = read_bars(arguments.bars, arguments.keep_release_bar)
    failed = 0
    for key, entry in bars.items():
        kind, mode, corner, item, check_name = key
        bar = entry["bar"]
        note = f"bar {bar}"
        if entry["basis"] == "widened" and entry["widening"] in arguments.keep_release_bar:
            bar = entry["release"]
            note = f"{entry['widening']} kept at the earlier figure"
        elif entry["basis"] == "widened":
            note = f"widened bar {bar}"
        label = f"{kind:8s} {mode:5s} {corner:7s} {item:30s} {check_name:5s}"

        figure = figures.get(key)
        if figure is None:
            print(f"FAIL  {label} {'none':>12}, no figure read (bar {bar})")
            failed += 1
            continue
        if entry["rule"] == "at least":
            limit = bar - arguments.tolerance
            good = figure >= limit
        else:
            limit = bar
            good = figure <= limit
        print(f"{'pass' if good else 'FAIL'}  {label} {str(figure):>12}, {entry['rule']} {limit} "
              f"({note}, was {entry['release']})")
        failed += not good

    # A figure of the release without a bar is a group that the bars never saw,
    # unless it is a group named as new since they were written, which the
    # flat check judges against its own bound
    extra = []
    for key in figures:
        if key in bars:
            continue
        kind, mode, corner, item, check_name = key
        if item in arguments.new_group:
            print(f"note  {kind:8s} {mode:5s} {corner:7s} {item:30s} {check_name:5s} {str(figures[key]):>12}, "
                  f"no bar, a group new since the bars")
            continue
        extra.append(key)
        print(f"FAIL  {kind:8s} {mode:5s} {corner:7s} {item:30s} {check_name:5s} {str(figures[key]):>12}, no bar")

    print(f"margins: {failed} of {len(bars)} bars missed, {len(extra)} figures without a bar, "
          f"{len(problems)} unread inputs")
    sys.exit(1 if failed or extra or problems else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bars", type=Path, help="table of the earlier release's figures and bars")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat check's tables")
    parser.add_argument("--figures", type=Path, required=True, help="folder of the level figures' logs")
    parser.add_argument("--tile-report", type=Path, required=True, help="sign-off's report.json of the tile")
    parser.add_argument("--top-report", type=Path, required=True, help="sign-off's report.json of the top")
    parser.add_argument("--tolerance", type=Decimal, default=Decimal("0.1"),
                        help="ps that a slack may fall short of its bar; steps and shares get none")
    parser.add_argument("--keep-release-bar", action="append", default=[], metavar="NAME",
                        help="hold this widened margin to the earlier release's figure instead")
    parser.add_argument("--new-group", action="append", default=[], metavar="NAME",
                        help="a flat-timing group added after the bars were written, which has none")
    parser.add_argument("--write", metavar="RUN", help="write the bars from these figures, naming the run")
    arguments = parser.parse_args()

    figures = all_figures(arguments)
    if arguments.write:
        write_bars(arguments.bars, arguments.write, figures)
    else:
        check(arguments, figures)


if __name__ == "__main__":
    main()
