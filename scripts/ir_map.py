#!/usr/bin/env python3
"""Static IR-drop map of one supply net, drawn from sign-off's voltage table."""

import argparse
import csv
import pathlib
import shutil
import subprocess
import sys
import tempfile

import numpy as np

# Blue through green and yellow to red
RAMP = np.array([
    [48, 18, 59],
    [65, 105, 225],
    [26, 188, 156],
    [164, 222, 52],
    [250, 200, 40],
    [240, 100, 30],
    [180, 20, 20],
], dtype=float)


def read_drop(path, supply_volts, ground):
    """Points of the net's cell pins, with their drop in millivolts."""
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else supply_volts - volts
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000.0 * drop)
            names.append(row["Instance"])
    if not drops:
        sys.exit(f"{path}: no pins")
    return np.array(xs), np.array(ys), np.array(drops), names


def colour(values, top):
    scaled = np.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(scaled).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    part = (scaled - low)[..., None]
    return RAMP[low] * (1.0 - part) + RAMP[high] * part


def draw(xs, ys, drops, bin_um, scale, top):
    """Worst drop in each bin, then each pixel as a bin enlarged by scale."""
    columns = int(np.ceil(xs.max() / bin_um)) + 1
    rows = int(np.ceil(ys.max() / bin_um)) + 1
    worst = np.full((rows, columns), np.nan)
    column = (xs / bin_um).astype(int)
    row = (ys / bin_um).astype(int)
    order = np.argsort(drops)
    worst[row[order], column[order]] = drops[order]

    # Bins without a pin take the mean of their filled neighbours, so rows of
    # wide cells leave no holes in the picture.
    empty = np.isnan(worst)
    padded = np.pad(worst, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    valid = ~np.isnan(neighbours)
    counts = valid.sum(axis=0)
    sums = np.where(valid, neighbours, 0.0).sum(axis=0)
    filled = np.where(counts > 0, sums / np.maximum(counts, 1), np.nan)
    worst = np.where(empty, filled, worst)

    pixels = colour(np.nan_to_num(worst, nan=0.0), top)
    pixels[np.isnan(worst)] = 255.0
    pixels = pixels[::-1]
    pixels = np.repeat(np.repeat(pixels, scale, axis=0), scale, axis=1)
    return pixels.astype(np.uint8)


def colour_bar(height, width, top):
    ramp = np.linspace(top, 0.0, height)[:, None].repeat(width, axis=1)
    return colour(ramp, top).astype(np.uint8)


def write_ppm(path, pixels):
    with open(path, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (pixels.shape[1], pixels.shape[0]))
        out.write(pixels.tobytes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--top-mv", type=float, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=0.54, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    convert = shutil.which("convert")
    if convert is None:
        sys.exit("ImageMagick's convert is needed to write the PNG")

    xs, ys, drops, names = read_drop(args.voltage_csv, args.supply, args.ground)
    top = args.top_mv or drops.max()
    worst = int(np.argmax(drops))
    percent = 100.0 * drops[worst] / 1000.0 / args.supply
    print(f"{args.net}: worst drop {drops[worst]:.2f} mV ({percent:.3f}%) at "
          f"{names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})")

    layout = draw(xs, ys, drops, args.bin, args.scale, top)
    bar = colour_bar(layout.shape[0] // 2, 16, top)
    height, width = layout.shape[0], layout.shape[1]
    margin = 70
    canvas = np.full((height + 40, width + margin + 60, 3), 255, dtype=np.uint8)
    canvas[30:30 + height, 10:10 + width] = layout
    bar_left = width + margin - 40
    canvas[30:30 + bar.shape[0], bar_left:bar_left + bar.shape[1]] = bar

    # Worst point
    marker_x = 10 + int(xs[worst] / args.bin * args.scale)
    marker_y = 30 + height - int(ys[worst] / args.bin * args.scale)
    label = f"{args.net} {drops[worst]:.2f} mV, {percent:.3f}%"
    with tempfile.TemporaryDirectory() as scratch:
        ppm = pathlib.Path(scratch) / "map.ppm"
        write_ppm(ppm, canvas)
        args.png.parent.mkdir(parents=True, exist_ok=True)
        subprocess.run([
            convert, str(ppm),
            "-fill", "none", "-stroke", "black", "-strokewidth", "2",
            "-draw", f"circle {marker_x},{marker_y} {marker_x + 7},{marker_y}",
            "-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "13",
            "-annotate", "+10+18", args.title or label,
            "-annotate", f"+{bar_left + 20}+{30 + 10}", f"{top:.1f} mV",
            "-annotate", f"+{bar_left + 20}+{30 + bar.shape[0]}", "0 mV",
            "-strip", "PNG8:" + str(args.png),
        ], check=True)


if __name__ == "__main__":
    main()
