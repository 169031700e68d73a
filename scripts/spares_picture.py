#!/usr/bin/env python3
"""Picture of a routed level's spare cells among its logic."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

from check_spares import CELL_LEFS, PHYSICAL, read_def, read_lef
from ir_map import write_ppm

BACKGROUND = (0, 0, 0)
MACRO = (30, 40, 90)
LOGIC = (90, 90, 90)
FULL = (60, 230, 60)
SMALL = (40, 200, 255)
TIE = (255, 60, 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--small", nargs="*", default=[], help="masters of a small cluster, to tell the kinds apart")
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes, _ = read_lef([args.lef_dir / name for name in CELL_LEFS] + args.lef)
    components, _, _ = read_def(args.def_file)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", args.def_file.read_text())
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", args.def_file.read_text()).group(1))
    width_um = int(die.group(3)) / scale
    height_um = int(die.group(4)) / scale
    ppu = args.pixels_per_um
    pixels = np.zeros((int(height_um * ppu) + 1, int(width_um * ppu) + 1, 3), dtype=np.uint8)
    pixels[:, :] = BACKGROUND

    def paint(name, colour, grow=0):
        master, x, y = components[name]
        if master not in sizes:
            sys.exit(f"FAIL  {name}: master {master} is in no LEF read")
        width, height = sizes[master]
        rows = pixels.shape[0]
        x0, x1 = int(x * ppu) - grow, int((x + width) * ppu) + 1 + grow
        y0, y1 = rows - int((y + height) * ppu) - 1 - grow, rows - int(y * ppu) + grow
        pixels[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour

    # Logic and macros first, spares over them
    clusters = {}
    for name, (master, x, y) in components.items():
        if name.startswith(args.prefix + "_"):
            match = re.match(rf"{args.prefix}_(\d+)_", name)
            if match:
                clusters.setdefault(match.group(1), []).append(name)
            continue
        if master in sizes and sizes[master][1] > 10:
            paint(name, MACRO)
        elif master in sizes and not PHYSICAL.match(master):
            paint(name, LOGIC)
    counts = {"full": 0, "small": 0}
    for names in clusters.values():
        spares = [name for name in names if not name.endswith("_tie")]
        kind = "small" if args.small and len(spares) == len(args.small) else "full"
        counts[kind] += 1
        for name in names:
            paint(name, TIE if name.endswith("_tie") else SMALL if kind == "small" else FULL, grow=1)

    ppm = args.png.with_suffix(".ppm")
    write_ppm(ppm, pixels)
    command = ["convert", str(ppm), "-gravity", "north", "-background", "white", "-splice", "0x58",
               "-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "12",
               "-annotate", "+0+4", args.title,
               "-annotate", "+0+22", f"green full clusters ({counts['full']}), blue small ({counts['small']})",
               "-annotate", "+0+40", "red tie cells, grey logic", "-colors", "64", str(args.png)]
    if subprocess.run(command).returncode != 0:
        sys.exit("FAIL  convert did not write the picture")
    ppm.unlink()
    print(f"wrote {args.png}: {counts['full']} full and {counts['small']} small clusters")


if __name__ == "__main__":
    main()
