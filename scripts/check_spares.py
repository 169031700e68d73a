#!/usr/bin/env python3
"""Spare cells of a routed level against the plan: count, mix, ties, the pins of spares that a fix used, and reach."""

import argparse
import collections
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
SPARE = re.compile(r"^(?P<prefix>[a-z]+)_(?P<cluster>\d+)_(?P<kind>[a-z0-9]+?)(_(?P<serial>\d+))?$")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]

failures = []


def fail(text):
    print(f"FAIL  {text}")
    failures.append(text)


def read_lef(paths):
    """Size and pin directions of every macro."""
    sizes = {}
    directions = {}
    for path in paths:
        if not path.is_file():
            print(f"FAIL  LEF {path} is missing")
            sys.exit(1)
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)\s+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale)
    ports = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for block in section.split(";"):
            match = re.search(r"- (\S+) .*?\+ DIRECTION (\w+)", block, re.S)
            if match:
                ports[match.group(1)] = match.group(2)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        head = block.split("+ ROUTED")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--mix", action="append", required=True,
                        help="NAME=CELL CELL ...: one allowed cluster content")
    parser.add_argument("--tie", required=True, help="tie cell master")
    parser.add_argument("--suffix", required=True, help="threshold-voltage suffix of every spare and tie")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--used", type=int, help="spares that the level's fix wires into logic; 0 unless named")
    parser.add_argument("--used-spare", action="append", default=[], metavar="NAME",
                        help="a spare that the fix uses; with names given, exactly these are used")
    args = parser.parse_args()
    if args.used is not None and args.used_spare and args.used != len(set(args.used_spare)):
        parser.error(f"--used {args.used} but {len(set(args.used_spare))} spares named")
    expected_used = args.used if args.used is not None else len(set(args.used_spare))

    sizes, directions = read_lef([args.lef_dir / name for name in CELL_LEFS] + args.lef)
    if not args.def_file.is_file():
        print(f"FAIL  {args.def_file} is missing")
        sys.exit(1)
    components, ports, nets = read_def(args.def_file)
    mixes = {}
    for entry in args.mix:
        name, cells = entry.split("=", 1)
        mixes[name] = collections.Counter(cell + args.suffix for cell in cells.split())

    # Spares and ties by cluster
    clusters = collections.defaultdict(list)
    ties = {}
    for name, (master, x, y) in components.items():
        if not name.startswith(args.prefix + "_") or name.startswith(args.prefix + "_fill"):
            continue
        match = SPARE.match(name)
        if not match or match.group("prefix") != args.prefix:
            fail(f"{name}: name not of the form {args.prefix}_CLUSTER_KIND_SERIAL")
            continue
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF read")
            continue
        if not master.endswith(args.suffix):
            fail(f"{name}: {master} is not of the plan's threshold voltage {args.suffix}")
        if match.group("kind") == "tie":
            if master != args.tie:
                fail(f"{name}: tie is {master}, not {args.tie}")
            ties[match.group("cluster")] = name
        else:
            clusters[match.group("cluster")].append(name)

    # Count and mix
    kinds = collections.Counter()
    for cluster, names in sorted(clusters.items()):
        content = collections.Counter(components[name][0] for name in names)
        kind = next((mix for mix, cells in mixes.items() if cells == content), None)
        if kind is None:
            fail(f"cluster {cluster}: content {dict(content)} is none of the plan's mixes")
        kinds[kind] += 1
        if cluster not in ties:
            fail(f"cluster {cluster}: no tie cell")
    for cluster in ties:
        if cluster not in clusters:
            fail(f"tie of cluster {cluster} has no spares")
    spare_cells = sum(len(names) for names in clusters.values())
    total = spare_cells + len(ties)
    masters = collections.Counter(components[name][0] for names in clusters.values() for name in names)
    print(f"spares  {spare_cells} cells in {len(clusters)} clusters "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items(), key=str))}), {len(ties)} ties, "
          f"{total} cells in all")
    print("mix     " + ", ".join(f"{count} {master.removesuffix(args.suffix)}" for master, count in sorted(masters.items())))
    if len(clusters) != args.clusters:
        fail(f"{len(clusters)} clusters, the plan has {args.clusters}")
    if total > args.max_cells:
        fail(f"{total} spare and tie cells, the plan allows {args.max_cells}")

    # Pins of each net
    pins_on = collections.defaultdict(list)
    for net, pins in nets.items():
        for owner, pin in pins:
            pins_on[(owner, pin)].append(net)

    def direction(owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), ports.get(pin))
        master = components.get(owner, (None,))[0]
        return directions.get(master, {}).get(pin)

    def pins_of(name, wanted):
        return [pin for pin, kind in directions[components[name][0]].items() if kind == wanted]

    # Tie nets
    tie_nets = {}
    for cluster, tie in sorted(ties.items()):
        driven = [net for pin in pins_of(tie, "OUTPUT") for net in pins_on.get((tie, pin), [])]
        if len(driven) > 1:
            fail(f"cluster {cluster}: tie {tie} drives {len(driven)} nets")
        elif driven:
            tie_nets[cluster] = driven[0]
    any_tie = {net: cluster for cluster, net in tie_nets.items()}

    # A spare is used when an output is on a net
    used = sorted(name for names in clusters.values() for name in names
                  if any(pins_on.get((name, pin)) for pin in pins_of(name, "OUTPUT")))
    unused = collections.Counter(components[name][0] for names in clusters.values() for name in names
                                 if name not in used)
    print(f"unused  {sum(unused.values())} spares: "
          + (", ".join(f"{count} {master.removesuffix(args.suffix)}" for master, count in sorted(unused.items()))
             or "none"))
    print(f"used    {len(used)} spares" + "".join(
        f"\n        {name} ({components[name][0].removesuffix(args.suffix)}) drives "
        + ", ".join(net for pin in pins_of(name, "OUTPUT") for net in pins_on.get((name, pin), []))
        for name in used))
    if len(used) != expected_used:
        fail(f"{len(used)} of the spares used, {expected_used} expected")
    if args.used_spare:
        for name in sorted(set(args.used_spare) - set(used)):
            fail(f"{name}: named as used, but its output is open")
        for name in sorted(set(used) - set(args.used_spare)):
            fail(f"{name}: used, but not named as used")

    # Inputs of every spare
    # An unused spare keeps every input on its own tie net. A used spare's
    # inputs are on logic, a driven net that is no cluster's tie net, or on its
    # own tie net, and at least one is on logic, or else its output is a
    # constant driving logic.
    for cluster, names in sorted(clusters.items()):
        tie_net = tie_nets.get(cluster)
        if tie_net is None and any(name not in used for name in names):
            fail(f"cluster {cluster}: tie {ties.get(cluster, 'missing')} drives no net")
        for name in names:
            inputs = pins_of(name, "INPUT")
            tied = 0
            for pin in inputs:
                joined = pins_on.get((name, pin), [])
                if not joined:
                    fail(f"{name}/{pin}: floats, on no net")
                elif len(joined) > 1:
                    fail(f"{name}/{pin}: on {len(joined)} nets {joined}")
                elif joined[0] == tie_net:
                    tied += 1
                elif name not in used:
                    fail(f"{name}/{pin}: on {joined[0]}, not on its cluster's tie net")
                elif joined[0] in any_tie:
                    fail(f"{name}/{pin}: on the tie net of cluster {any_tie[joined[0]]}, not its own")
                else:
                    sources = [(owner, source) for owner, source in nets[joined[0]] if direction(owner, source) == "OUTPUT"]
                    unknown = [(owner, source) for owner, source in nets[joined[0]] if direction(owner, source) is None]
                    if not sources and unknown:
                        fail(f"{name}/{pin}: on {joined[0]}, whose driver is unknown ({unknown[0][0]} is in no LEF read)")
                    elif not sources:
                        fail(f"{name}/{pin}: on {joined[0]}, which nothing drives")
            if name in used and inputs and tied == len(inputs):
                fail(f"{name}: used with every input tied, so its output is a constant driving logic")

            # Outputs of a used spare
            for pin in pins_of(name, "OUTPUT"):
                for net in pins_on.get((name, pin), []):
                    sources = [owner for owner, source in nets[net] if direction(owner, source) == "OUTPUT"]
                    loads = [owner for owner, source in nets[net] if direction(owner, source) != "OUTPUT"]
                    if net in any_tie:
                        fail(f"{name}/{pin}: drives the tie net of cluster {any_tie[net]}")
                    elif len(sources) > 1:
                        fail(f"{name}/{pin}: {net} has {len(sources)} drivers, {sources[:3]}")
                    elif not loads:
                        fail(f"{name}/{pin}: drives {net}, which has no load")

    # Nothing but the cluster's spares on a tie net
    for cluster, tie_net in sorted(tie_nets.items()):
        others = [owner for owner, pin in nets[tie_net] if owner not in clusters.get(cluster, []) and owner != ties[cluster]]
        if others:
            fail(f"cluster {cluster}: tie net {tie_net} also reaches {others[:3]}")

    # Distance from each logic cell to the nearest cluster
    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    centroids = {}
    for cluster, names in clusters.items():
        points = [centre(name) for name in names]
        centroids[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    logic = [name for name, (master, x, y) in components.items()
             if not name.startswith(args.prefix + "_") and not PHYSICAL.match(master)
             and master in sizes and master.endswith(("_L", "_SL", "_R"))]
    if not logic or not centroids:
        fail("no logic cells or no clusters to measure")
    else:
        worst = (0.0, None, None)
        for name in logic:
            x, y = centre(name)
            distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centroids.items())
            if distance > worst[0]:
                worst = (distance, name, cluster)
        print(f"reach   {len(logic)} logic cells, the farthest {worst[0]:.1f} um from cluster {worst[2]} "
              f"({worst[1]}), the plan allows {args.max_distance:.1f} um")
        if worst[0] > args.max_distance:
            fail(f"logic cell {worst[1]} is {worst[0]:.1f} um from the nearest cluster, over {args.max_distance:.1f} um")

    if failures:
        print(f"spare cells: {len(failures)} failures")
        sys.exit(1)
    print("pass  spare cells as planned")


if __name__ == "__main__":
    main()
