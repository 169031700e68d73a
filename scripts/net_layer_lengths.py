#!/usr/bin/env python3
"""Wire length per routing layer of a list of nets, in two routed DEFs.

Usage: net_layer_lengths.py BEFORE.def AFTER.def NETS.txt

NETS.txt names one net per line (the fix's changed nets). The lengths are the
sums of the nets' routed segments, centre line to centre line, as the DEFs
give them; vias and patches are not counted. A net that only AFTER holds is
counted as new. A net missing from AFTER, or a routed segment that cannot be
read, stops the script with an error.
"""

import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\s*;|$)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def layer_lengths(path, names, required=True):
    lengths = collections.Counter()
    seen = set()
    current = None
    in_nets = False
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                current = start.group(1) if start.group(1) in names else None
                if current:
                    seen.add(current)
            if current is None:
                continue
            for segment in SEGMENT.finditer(line):
                layer, rest = segment.group(1), segment.group(2)
                points = POINT.findall(rest)
                if not points:
                    sys.exit(f"error: {path}:{number}: a segment of {current} without points")
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    nx = previous[0] if x == "*" else int(x)
                    ny = previous[1] if y == "*" else int(y)
                    lengths[layer] += abs(nx - previous[0]) + abs(ny - previous[1])
                    previous = (nx, ny)
    missing = names - seen
    if missing and required:
        sys.exit(f"error: {path}: {len(missing)} nets not found, first {sorted(missing)[0]}")
    if units is None:
        sys.exit(f"error: {path}: no UNITS DISTANCE MICRONS")
    return {layer: value / units for layer, value in lengths.items()}, missing


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    names = {line.split()[0] for line in open(sys.argv[3]) if line.strip() and not line.startswith("#")}
    before, new = layer_lengths(sys.argv[1], names, required=False)
    after, _ = layer_lengths(sys.argv[2], names)
    print(f"{len(names)} nets, {len(new)} of them new, wire length per layer in um")
    for layer in sorted(set(before) | set(after)):
        print(f"{layer:4} before {before.get(layer, 0):9.3f}  after {after.get(layer, 0):9.3f}  "
              f"change {after.get(layer, 0) - before.get(layer, 0):+9.3f}")


if __name__ == "__main__":
    main()
