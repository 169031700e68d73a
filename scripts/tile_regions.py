#!/usr/bin/env python3
"""Extent of the tile's table and rotator, and global-route demand over capacity around the rotator."""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

from ir_map import colour, colour_bar, write_ppm

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
PORT_BUFFER = re.compile(r"^output\d+$")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_cells(lef_dir):
    """Size and output pins of every kit cell."""
    sizes = {}
    outputs = {}
    for name in CELL_LEFS:
        path = lef_dir / name
        if not path.is_file():
            fail(f"cell LEF {path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    """Placed components {name: (macro, x, y)} in um, the core box, and each net's pins."""
    components = {}
    nets = {}
    rows = []
    scale = 1000.0
    section = None
    name = header = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "ROW":
                    rows.append([int(words[3]), int(words[4]), int(words[7]), int(words[11])])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    components[words[1].replace("\\", "")] = (
                        words[2], int(placed[1]) / scale, int(placed[2]) / scale)
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    header = ""
                if header is None:
                    continue
                header += line
                if re.search(r"(^|\s)[+;]", line):
                    head = re.split(r"(?:^|\s)[+;]", header.split(None, 2)[2], maxsplit=1)[0]
                    nets[name] = [(owner.replace("\\", ""), pin)
                                  for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    header = None
    if len(rows) < 2 or not components or not nets:
        fail(f"{path} has no rows, components or nets")
    row_height = sorted({row[1] for row in rows})[1] - min(row[1] for row in rows)
    core = (min(row[0] for row in rows) / scale, min(row[1] for row in rows) / scale,
            max(row[0] + row[2] * row[3] for row in rows) / scale,
            (max(row[1] for row in rows) + row_height) / scale)
    return components, nets, core


def rotator_cells(components, nets, outputs):
    """Logic between the registers and the out_window pins."""
    driver = {}
    inputs = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN" or owner not in components:
                continue
            if pin in outputs[components[owner][0]]:
                driver[net] = owner
            else:
                inputs.setdefault(owner, []).append(net)
    pending = [net for net, pins in nets.items()
               if any(owner == "PIN" and pin.startswith("out_window[") for owner, pin in pins)]
    cone = set()
    while pending:
        cell = driver.get(pending.pop())
        if cell is None or cell in cone or REGISTER.match(components[cell][0]):
            continue
        cone.add(cell)
        pending += inputs.get(cell, [])
    return cone


def extent(label, cells, components, sizes, core):
    if not cells:
        fail(f"{label}: no placed cells")
    xs = sorted(components[cell][1] for cell in cells)
    ys = sorted(components[cell][2] for cell in cells)
    box = (xs[0], ys[0], xs[-1], ys[-1])
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[components[cell][0]] for cell in cells)
    middle = (xs[len(xs) // 20], ys[len(ys) // 20], xs[-1 - len(xs) // 20], ys[-1 - len(ys) // 20])
    print(f"{label:14s} {len(cells):6d} cells  {cell_area:7.0f} um2 of cells ({100 * cell_area / core_area:4.1f}% of core)")
    print(f"{'':14s} box x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}: "
          f"{box_area:.0f} um2, {100 * box_area / core_area:.1f}% of core")
    print(f"{'':14s} middle 90% x {middle[0]:.2f} to {middle[2]:.2f}, y {middle[1]:.2f} to {middle[3]:.2f}: "
          f"{100 * (middle[2] - middle[0]) * (middle[3] - middle[1]) / core_area:.1f}% of core")
    return box


def read_congestion(path):
    """Bins of the heat map as (x0, y0, x1, y1, percent of capacity)."""
    with open(path, newline="") as text:
        rows = list(csv.reader(text))
    if not rows or rows[0] != ["x0", "y0", "x1", "y1", "value (%)"]:
        fail(f"{path} is not a congestion map in percent (header {rows[0] if rows else 'missing'})")
    bins = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != 5:
                raise ValueError
            bins.append(tuple(float(field) for field in row))
        except ValueError:
            fail(f"{path} line {number}: {','.join(row)}")
    if not bins:
        fail(f"{path} has no bins")
    return bins


def congestion(label, bins):
    if not bins:
        fail(f"{label}: no congestion bins")
    values = [value for *_, value in bins]
    full = sum(value == 100 for value in values)
    over = [gcell for gcell in bins if gcell[4] > 100]
    print(f"{label:14s} {len(values):6d} bins  max {max(values):6.1f}%  mean {sum(values) / len(values):5.1f}%  "
          f"at capacity: {full}  over: {len(over)}")
    for x0, y0, x1, y1, value in sorted(over, key=lambda gcell: -gcell[4])[:3]:
        print(f"{'':14s} {value:6.1f}% at x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")


def draw_congestion(bins, region, path, pixels_per_um=5):
    """Map of every bin on one scale from 0% to the worst bin, at least 100%."""
    convert = shutil.which("convert")
    if convert is None:
        fail("ImageMagick's convert is needed to draw the congestion map")
    top = max(100.0, 10.0 * math.ceil(max(gcell[4] for gcell in bins) / 10.0))

    width = round(max(gcell[2] for gcell in bins) * pixels_per_um)
    height = round(max(gcell[3] for gcell in bins) * pixels_per_um)
    layout = np.full((height, width, 3), 255.0)
    for x0, y0, x1, y1, value in bins:
        left, right = round(x0 * pixels_per_um), round(x1 * pixels_per_um)
        bottom, upper = height - round(y0 * pixels_per_um), height - round(y1 * pixels_per_um)
        layout[upper:bottom, left:right] = colour(np.array(value), top)

    # Canvas: title, map, colour bar
    bar = colour_bar(height // 2, 16, top)
    title_height = 40
    bar_left = width + 30
    canvas = np.full((height + title_height + 10, width + 150, 3), 255, dtype=np.uint8)
    canvas[title_height:title_height + height, 10:10 + width] = layout.astype(np.uint8)
    canvas[title_height:title_height + bar.shape[0], bar_left:bar_left + bar.shape[1]] = bar

    box = [10 + round(region[0] * pixels_per_um), title_height + height - round(region[3] * pixels_per_um),
           10 + round(region[2] * pixels_per_um), title_height + height - round(region[1] * pixels_per_um)]
    labels = [("+%d+%d" % (bar_left + 22, title_height + 10), f"{top:.0f}%"),
              ("+%d+%d" % (bar_left + 22, title_height + bar.shape[0]), "0%")]
    if top > 100:
        mark = title_height + round(bar.shape[0] * (1 - 100 / top))
        labels.append(("+%d+%d" % (bar_left + 22, mark + 5), "100%"))
    with tempfile.TemporaryDirectory() as scratch:
        ppm = Path(scratch) / "map.ppm"
        write_ppm(ppm, canvas)
        command = [convert, str(ppm),
                   "-fill", "none", "-stroke", "black", "-strokewidth", "1",
                   "-draw", "rectangle %d,%d %d,%d" % tuple(box),
                   "-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "12",
                   "-annotate", "+10+16", "Global route, demand / capacity of the fuller direction",
                   "-annotate", "+10+32", f"per bin, scale 0% to {top:.0f}%; rotator box outlined"]
        for offset, text in labels:
            command += ["-annotate", offset, text]
        subprocess.run(command + ["-strip", "PNG8:" + str(path)], check=True)
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed DEF of the tile")
    parser.add_argument("congestion", type=Path,
                        help="global-route heat map (x0,y0,x1,y1,value in percent of capacity)")
    parser.add_argument("--figure", type=Path,
                        help="map to draw, by default beside the heat map as NAME_demand.png")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.congestion):
        if not path.is_file():
            fail(f"{path} is missing")

    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    sizes, outputs = read_cells(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef")
    components, nets, core = read_def(arguments.def_file)
    print(f"core x {core[0]:.2f} to {core[2]:.2f}, y {core[1]:.2f} to {core[3]:.2f}: "
          f"{(core[2] - core[0]) * (core[3] - core[1]):.0f} um2")

    # Placed extents
    table = [cell for cell in components if cell.startswith("u_table.")]
    extent("table", table, components, sizes, core)
    rotator = rotator_cells(components, nets, outputs)
    port_buffers = {cell for cell in rotator if PORT_BUFFER.match(cell)}
    region = extent("rotator", rotator - port_buffers, components, sizes, core)
    print(f"{'':14s} {len(port_buffers)} output port buffers left out")

    # Demand over capacity inside and outside the rotator's box
    bins = read_congestion(arguments.congestion)
    inside = []
    outside = []
    for gcell in bins:
        x, y = (gcell[0] + gcell[2]) / 2, (gcell[1] + gcell[3]) / 2
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            continue
        if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
            inside.append(gcell)
        else:
            outside.append(gcell)
    congestion("over rotator", inside)
    congestion("rest of core", outside)

    figure = arguments.figure or arguments.congestion.with_name(arguments.congestion.stem + "_demand.png")
    top = draw_congestion(bins, region, figure)
    print(f"demand over capacity map, 0% to {top:.0f}%: {figure}")


if __name__ == "__main__":
    main()
