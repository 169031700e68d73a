#!/usr/bin/env python3
"""Bump map of the top level and the supply sources that it gives."""

import argparse
import csv
import math
import re
from pathlib import Path

NETS = ("VDD", "VSS")


def read_def(path):
    """Die outline and the straight supply wires of a DEF, in microns."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    straps = {net: [] for net in NETS}
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        wire = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? "
                          r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        for layer, width, x1, y1, x2, y2 in wire.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps[net].append((layer, int(width) / units,
                                int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return die, straps


def bump_map(die, pitch, pad):
    """Bumps on a square grid centred on the die, the nets alternating like a chessboard."""
    x1, y1, x2, y2 = die
    columns = math.floor((x2 - x1 - pad) / pitch) + 1
    rows = math.floor((y2 - y1 - pad) / pitch) + 1
    x0 = x1 + (x2 - x1 - (columns - 1) * pitch) / 2
    y0 = y1 + (y2 - y1 - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            bumps.append((f"{net}_{row}_{column}", net, round(x0 + column * pitch, 3), round(y0 + row * pitch, 3)))
    return bumps


def feed_points(bump, straps, layer, pad, step):
    """Points on the bump's own straps of the given layer that lie under its pad."""
    _, net, x, y = bump
    half = pad / 2
    points = []
    for wire_layer, width, x1, y1, x2, y2 in straps[net]:
        if wire_layer != layer:
            continue
        if x1 == x2:
            low, high = max(min(y1, y2), y - half), min(max(y1, y2), y + half)
            if abs(x1 - x) > half or low > high:
                continue
            along = [low + step / 2 + k * step for k in range(int((high - low) / step))] or [(low + high) / 2]
            points += [(round(x1, 3), round(v, 3)) for v in along]
        elif y1 == y2:
            low, high = max(min(x1, x2), x - half), min(max(x1, x2), x + half)
            if abs(y1 - y) > half or low > high:
                continue
            along = [low + step / 2 + k * step for k in range(int((high - low) / step))] or [(low + high) / 2]
            points += [(round(v, 3), round(y1, 3)) for v in along]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the supply grid")
    parser.add_argument("out", help="folder for the bump map and the sources")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in microns")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in microns")
    parser.add_argument("--layer", default="M9", help="layer that the pads land on")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of feed points along a strap")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the flow's own drop analysis")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    bumps = bump_map(die, args.pitch, args.pad)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "bumps.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bump", "net", "x_um", "y_um", "pad_um"])
        for bump in bumps:
            writer.writerow([*bump, args.pad])

    # Sources for the flow's drop analysis: one square the size of the pad a bump.
    for net in NETS:
        volts = args.volts if net == "VDD" else 0.0
        with open(out / f"{net}.vsrc", "w") as handle:
            for _, bump_net, x, y in bumps:
                if bump_net == net:
                    handle.write(f"{x}, {y}, {args.pad}, {volts}\n")

    # Sources for sign-off: feed points on the straps under each pad.
    lines = ["[power]"]
    for net in NETS:
        points = []
        for bump in bumps:
            if bump[1] != net:
                continue
            found = feed_points(bump, straps, args.layer, args.pad, args.step)
            if not found:
                raise SystemExit(f"bump {bump[0]} has no {net} strap on {args.layer} under its pad")
            points += found
        entries = ",\n  ".join(f'["{args.layer}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [\n  {entries},\n]")
    (out / "sources.toml").write_text("\n".join(lines) + "\n")

    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in NETS}
    print(f"Bumps: {len(bumps)} at {args.pitch} um on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          + ", ".join(f"{count} {net}" for net, count in counts.items()))


if __name__ == "__main__":
    main()
