#!/usr/bin/env python3
"""Copy a routed DEF with spares wired into logic as a metal fix would, to test the spare check."""

import argparse
import math
import pathlib
import re
import sys

from check_spares import CELL_LEFS, PHYSICAL, read_def, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--lef-dir", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--spare", action="append", required=True, metavar="NAME[:PIN[=NET],...]",
                        help="a spare whose output takes over the nearest logic input; the pins named leave "
                             "the tie for that input's old net, or for NET")
    args = parser.parse_args()
    if args.source.resolve() == args.copy.resolve():
        sys.exit("the spares are wired in a copy, never in the source")

    sizes, directions = read_lef([args.lef_dir / name for name in CELL_LEFS] + args.lef)
    components, ports, nets = read_def(args.source)
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin))
        return directions.get(components.get(owner, (None,))[0], {}).get(pin)

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # A spare takes over the nearest data input of a logic cell whose net a
    # logic cell drives. Clock pins stay as they are, so that no clock net
    # changes.
    logic = [name for name, (master, x, y) in components.items()
             if not name.startswith(args.prefix + "_") and not PHYSICAL.match(master) and master in directions]

    def driven_by_logic(net):
        return any(direction(owner, pin) == "OUTPUT" and owner != "PIN" and not owner.startswith(args.prefix + "_")
                   for owner, pin in nets[net])

    moves = []
    new_nets = {}
    taken = set()
    for entry in args.spare:
        name, _, wired = entry.partition(":")
        wired = dict(item.partition("=")[::2] for item in wired.split(",") if item)
        if name not in components:
            sys.exit(f"{name}: no such component")
        pins = directions[components[name][0]]
        outputs = [pin for pin, kind in pins.items() if kind == "OUTPUT"]
        if len(outputs) != 1 or (name, outputs[0]) in net_of:
            sys.exit(f"{name}: not a spare with one open output")
        for pin, net in wired.items():
            if pins.get(pin) != "INPUT":
                sys.exit(f"{name}/{pin}: not an input")
            if net and net not in nets:
                sys.exit(f"{name}/{pin}: no net {net}")

        # Nearest logic input
        x, y = centre(name)
        load = None
        for cell in sorted(logic, key=lambda cell: math.dist((x, y), centre(cell))):
            for pin, kind in directions[components[cell][0]].items():
                net = net_of.get((cell, pin))
                if kind == "INPUT" and pin != "CLK" and net and (cell, pin) not in taken and driven_by_logic(net):
                    load = (cell, pin, net)
                    break
            if load:
                break
        if load is None:
            sys.exit(f"{name}: no logic input to take over")
        cell, pin, net = load
        taken.add((cell, pin))

        # The load leaves its net for the spare's output, and the wired inputs
        # leave the tie for the load's old net.
        output_net = f"{name}_output"
        moves.append((cell, pin, net, None))
        new_nets[output_net] = [(name, outputs[0]), (cell, pin)]
        for input_pin, target in wired.items():
            moves.append((name, input_pin, net_of.get((name, input_pin)), target or net))
        print(f"{name}/{outputs[0]} drives {cell}/{pin} on {output_net}, taken from {net}; "
              + (", ".join(f"{input_pin} moved from the tie to {target or net}" for input_pin, target in wired.items())
                 or "every input stays tied"))

    # Rewrite the NETS section
    text = args.source.read_text()
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    statements = text[start:end].split(";")
    head = re.fullmatch(r"\nNETS (\d+) ", statements[0])
    if not head:
        sys.exit(f"{args.source}: NETS section without its count")
    applied = 0
    for index, statement in enumerate(statements[1:], 1):
        match = re.search(r"- (\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for owner, pin, old, new in moves:
            if old == net:
                statement, count = re.subn(rf"\( {re.escape(owner)} {re.escape(pin)} \) ?", "", statement, count=1)
                if count != 1:
                    sys.exit(f"{owner}/{pin}: not found on {net}")
                applied += 1
            if new == net:
                statement = re.sub(rf"- {re.escape(net)} ", lambda found: f"{found[0]}( {owner} {pin} ) ", statement, count=1)
                applied += 1
        statements[index] = statement
    wanted = sum((old is not None) + (new is not None) for _, _, old, new in moves)
    if applied != wanted:
        sys.exit(f"{args.source}: {applied} of {wanted} pin moves made")
    added = "".join(f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + " + USE SIGNAL ;\n"
                    for net, pins in new_nets.items())
    statements[0] = f"\nNETS {int(head.group(1)) + len(new_nets)} "
    section = ";".join(statements)
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text[:start] + section + added + text[end:])
    print(f"wrote {args.copy}, spares wired: {len(new_nets)}")


if __name__ == "__main__":
    main()
