#!/usr/bin/env python3
"""Bump map of the top for the hand-off: every bump and every supply feed point, with net, position and layer."""

import argparse
import csv
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "parser"))
import bumps as bump_plan  # noqa: E402

NETS = bump_plan.NETS


def config_value(path, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", path.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"{path} sets no {name}")
    return float(match.group(1))


def read_sources(path):
    """Feed points of each supply net from the [power] table of a TOML file, as (layer, x, y)."""
    try:
        power = tomllib.loads(path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"{path}: no [power] sources ({error})")
    return {net: [tuple(point) for point in power.get(net, [])] for net in NETS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=pathlib.Path, help="the top's results folder, with 6_final.def")
    parser.add_argument("out", type=pathlib.Path, help="the CSV to write")
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("flow/parser/config.mk"),
                        help="flow settings that give BUMP_PITCH and BUMP_PAD_SIZE")
    parser.add_argument("--signoff-config", type=pathlib.Path, required=True,
                        help="sign-off configuration whose [power] sources must be the layout's feed points")
    parser.add_argument("--layer", default="M9", help="layer that the pads land on")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of feed points along a strap")
    parser.add_argument("--run", default="a run whose commit was not recorded")
    args = parser.parse_args()

    layout = args.results / "6_final.def"
    for path in (layout, args.signoff_config):
        if not path.is_file():
            sys.exit(f"{path} is missing")
    pitch = config_value(args.config, "BUMP_PITCH")
    pad = config_value(args.config, "BUMP_PAD_SIZE")

    # Bumps and feed points of the routed layout, by the flow's own bump plan
    die, straps = bump_plan.read_def(layout)
    bumps = bump_plan.bump_map(die, pitch, pad)
    feed_points = {net: [] for net in NETS}
    for bump in bumps:
        points = bump_plan.feed_points(bump, straps, args.layer, pad, args.step)
        feed_points[bump[1]] += [(args.layer, x, y) for x, y in points]

    faults = []
    for net in NETS:
        empty = [bump[0] for bump in bumps if bump[1] == net
                 and not bump_plan.feed_points(bump, straps, args.layer, pad, args.step)]
        if empty:
            faults.append(f"{net} bumps without a strap under the pad: {', '.join(empty)}")
    if feed_points != read_sources(args.signoff_config):
        faults.append(f"the sources of {args.signoff_config} are not the feed points under the pads of {layout}")

    # The bump map that the flow wrote with the floorplan, where the results folder has one
    written = args.results / "bumps" / "bumps.csv"
    if written.is_file():
        with open(written, newline="") as stream:
            listed = [(row["bump"], row["net"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(stream)]
        if listed != bumps:
            faults.append(f"{written} differs from the bump plan of {layout}")
    if faults:
        print("\n".join(f"FAIL  {fault}" for fault in faults))
        sys.exit(f"{len(faults)} faults in the bump map or feed points")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# Bumps and supply feed points of parser from {args.run}, in um from the block's\n"
                     f"# south-west corner in orientation R0. Bump pads are {pad:g} um square on a {pitch:g} um\n"
                     f"# pitch, centred on the bump position, and land on {args.layer}. The feed points are\n"
                     f"# the supply sources of sign-off's IR analysis, on the {args.layer} straps under each pad.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "x_um", "y_um", "layer", "kind"])
        for _, net, x, y in bumps:
            writer.writerow([net, x, y, args.layer, "bump"])
        for net, points in feed_points.items():
            for layer, x, y in points:
                writer.writerow([net, x, y, layer, "feed point"])

    counts = ", ".join(f"{sum(bump[1] == net for bump in bumps)} {net}" for net in NETS)
    points = ", ".join(f"{len(feed_points[net])} {net}" for net in NETS)
    print(f"{args.out}: {len(bumps)} bumps ({counts}) with {pad:g} um pads, feed points {points}, "
          f"as sign-off's sources and the flow's bump map")


if __name__ == "__main__":
    main()
