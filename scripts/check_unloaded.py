#!/usr/bin/env python3
"""Logic outputs left without a load by a fix, against its start.

The sign-off command's structure check judges latches, loops, constant
outputs, unread inputs, undriven nets and nets with several drivers, and an
output that drives nothing is none of those. This check reads the start's and
the fix's routed DEFs and lists every output pin of a placed cell (spares
aside) whose net has no load, or that is on no net. It passes only when the
fix leaves exactly the pins named with --expect unloaded beyond those of the
start, and loads again every pin that the start left unloaded.
"""

import argparse
import sys
from pathlib import Path

from check_spares import CELL_LEFS, PHYSICAL, read_def, read_lef

CELL_MASTERS = set()


def unloaded_outputs(def_file, directions, prefix):
    components, ports, nets = read_def(def_file)
    on_net = {}
    loads = {}
    for net, pins in nets.items():
        count = 0
        for owner, pin in pins:
            if owner == "PIN":
                count += ports.get(pin) == "OUTPUT"
                continue
            if owner not in components:
                print(f"FAIL  {def_file}: net {net} names {owner}, which is not a component")
                sys.exit(1)
            master = components[owner][0]
            if pin not in directions.get(master, {}):
                print(f"FAIL  {def_file}: pin {owner}/{pin} of {master} is in no LEF read")
                sys.exit(1)
            direction = directions[master][pin]
            count += direction in ("INPUT", "INOUT")
            if direction == "OUTPUT":
                on_net[(owner, pin)] = net
        loads[net] = count
    result = set()
    for name, (master, _, _) in components.items():
        if PHYSICAL.match(master) or name.startswith(prefix + "_"):
            continue
        if master not in directions:
            print(f"FAIL  {def_file}: master {master} of {name} is in no LEF read")
            sys.exit(1)
        for pin, direction in directions[master].items():
            if direction != "OUTPUT":
                continue
            net = on_net.get((name, pin))
            if net is None or loads[net] == 0:
                result.add(f"{name}/{pin}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", type=Path)
    parser.add_argument("fix_def", type=Path)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--expect", action="append", default=[], metavar="INST/PIN",
                        help="an output that the fix leaves without a load")
    args = parser.parse_args()
    for path in (args.start_def, args.fix_def):
        if not path.is_file():
            print(f"FAIL  {path} is missing")
            sys.exit(1)
    global CELL_MASTERS
    _, cell_directions = read_lef([args.lef_dir / name for name in CELL_LEFS])
    CELL_MASTERS = set(cell_directions)
    _, directions = read_lef([args.lef_dir / name for name in CELL_LEFS] + args.lef)
    start = unloaded_outputs(args.start_def, directions, args.prefix)
    fix = unloaded_outputs(args.fix_def, directions, args.prefix)
    for label, pins, path in (("start", start, args.start_def), ("fix", fix, args.fix_def)):
        components = read_def(path)[0]
        kinds = {}
        for pin in pins:
            master = components[pin.rsplit("/", 1)[0]][0]
            kind = "cell" if master in CELL_MASTERS else "block"
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"{label:6}  {len(pins)} outputs without a load, spares aside: "
              f"{kinds.get('cell', 0)} of standard cells, {kinds.get('block', 0)} of hardened blocks' pins")
    failed = False
    for pin in sorted(fix - start):
        known = pin in args.expect
        failed |= not known
        print(f"{'open' if known else 'FAIL'}  {pin} drives nothing after the fix"
              + ("" if known else ", and no --expect names it"))
    for pin in sorted(set(args.expect) - (fix - start)):
        failed = True
        print(f"FAIL  {pin} was expected to drive nothing after the fix, and does not" if pin not in start
              else f"FAIL  {pin} already drove nothing at the start")
    for pin in sorted(start - fix):
        print(f"note  {pin} drove nothing at the start and has a load after the fix")
    print("FAIL  unloaded outputs not as planned" if failed else "pass  unloaded outputs as planned")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
