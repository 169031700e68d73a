#!/usr/bin/env python3
"""Scan chain tables and scan DEF of a routed level, traced through its netlist from each scan-in port."""

import argparse
import csv
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
TILE = "parse_stage"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def connections(text):
    """Pin connections of an instance: pin to a net, or to a list of nets, most significant first."""
    found = {}
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return found
        opening = text.index("(", position)
        pin = text[position + 1:opening].strip()
        depth, cursor = 1, opening + 1
        while depth:
            character = text[cursor]
            if character == "\\":
                while not text[cursor].isspace():
                    cursor += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            cursor += 1
        value = text[opening + 1:cursor - 1].strip()
        if value.startswith("{"):
            found[pin] = [net_name(part) for part in re.split(r",\s*", value[1:-1].strip())]
        elif value:
            found[pin] = net_name(value)
        position = cursor


def read_netlist(path):
    """Modules of a flat netlist with their cells, connections, loads and drivers."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind != "wire":
                    for name in names.split(","):
                        module.ports[net_name(name)] = (kind, int(high) if high else None, int(low) if low else None)
                continue
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not traced: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"{path}: statement not understood: {statement[:80]}")
            cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
            module.cells[name] = cell
            module.pins[name] = connections(body)
        modules[module.name] = module
    return modules


def index_nets(module, modules):
    """Loads and drivers of each net, by instance, pin and bit."""
    for name, pins in module.pins.items():
        block = modules.get(module.cells[name])
        for pin, net in pins.items():
            if isinstance(net, list):
                kind, high, low = block.ports[pin]
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                if len(bits) != len(net):
                    sys.exit(f"{name}.{pin}: {len(net)} nets for {len(bits)} bits")
                pairs = zip(net, bits)
            else:
                kind = block.ports[pin][0] if block else ("output" if pin in OUTPUT_PINS else "input")
                pairs = [(net, None)]
            for each, bit in pairs:
                if kind == "output":
                    module.drivers[each] = (name, pin, bit)
                else:
                    module.loads.setdefault(each, []).append((name, pin, bit))


def pin_net(module, block, instance, pin, bit=None):
    """The net on one pin of a block instance, or on one bit of a bus pin."""
    net = module.pins[instance].get(pin)
    if isinstance(net, list):
        kind, high, low = block.ports[pin]
        return net[high - bit if high >= low else bit - high]
    return net


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def next_element(module, net, out_port):
    """The one scan flop, tile chain or scan-out port that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversion = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == out_port:
            found.append(("port", net, None, inversion))
        for instance, pin, bit in module.loads.get(net, []):
            cell = module.cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, None, inversion))
            elif cell == TILE and pin == "scan_in":
                found.append(("tile", instance, bit, inversion))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                queue.append((module.pins[instance]["Y"], inversion ^ is_inverter(cell)))
    if len(found) != 1:
        sys.exit(f"{module.name}: net {net} reaches {len(found)} scan elements: {found[:4]}")
    return found[0]


def clock_port(module, net):
    """The input port that drives a clock net, through buffers, inverters and clock gates."""
    for _ in range(100):
        if net in module.ports and module.ports[net][0] == "input":
            return net
        if net not in module.drivers:
            sys.exit(f"{module.name}: clock net {net} has no driver")
        instance, pin, bit = module.drivers[net]
        cell = module.cells[instance]
        if cell.startswith("ICG"):
            net = module.pins[instance]["CLK"]
        elif is_buffer(cell) or is_inverter(cell):
            net = module.pins[instance]["A"]
        else:
            sys.exit(f"{module.name}: clock net {net} is driven by {instance} ({cell})")
    sys.exit(f"{module.name}: clock net {net} is not traced to a port")


def trace_chain(module, chain, tile_chains=None, tile=None):
    """Cells of one chain from scan_in[chain] to scan_out[chain], each with the inversions before it."""
    out_port = f"scan_out[{chain}]"
    cells = []
    kind, name, bit, inversion = next_element(module, f"scan_in[{chain}]", out_port)
    parity = inversion
    while kind != "port":
        if kind == "flop":
            cells.append({"instance": name, "cell": module.cells[name], "from_in": parity,
                          "clock": clock_port(module, module.pins[name]["CLK"])})
            parity ^= 1
            net = module.pins[name]["QN"]
        else:
            tile_chain = tile_chains[bit]
            outer = clock_port(module, pin_net(module, tile, name, tile_chain["clock"]))
            for cell in tile_chain["cells"]:
                cells.append({"instance": f"{name}/{cell['instance']}", "cell": cell["cell"],
                              "from_in": parity ^ cell["from_in"], "clock": outer, "tile": name, "tile_chain": bit})
            parity ^= tile_chain["inversion"]
            net = pin_net(module, tile, name, "scan_out", bit)
        kind, name, bit, inversion = next_element(module, net, out_port)
        parity ^= inversion
        if len(cells) > 1_000_000:
            sys.exit(f"chain {chain} does not end")
    clocks = {cell["clock"] for cell in cells}
    if len(clocks) != 1:
        sys.exit(f"{module.name}: chain {chain} crosses clock domains {sorted(clocks)}")
    return {"chain": chain, "clock": clocks.pop(), "cells": cells, "inversion": parity}


def finish_inversions(chain):
    """Inversions from each cell's stored bit to the scan-out port, from the chain's total."""
    for cell in chain["cells"]:
        cell["to_out"] = chain["inversion"] ^ cell["from_in"]


def scan_chain_count(module):
    kind, high, low = module.ports["scan_in"]
    return abs(high - low) + 1


def compare_with_flow(chains, table):
    """The chain table that the flow writes, against the traced order."""
    listed = {}
    with open(table, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\[", "[").replace("\\]", "]")
            listed.setdefault(int(row["chain"]), []).append((int(row["position"]), name, row["clock"]))
    faults = []
    for number, rows in listed.items():
        rows.sort()
        traced = [cell for cell in chains[number]["cells"] if "tile" not in cell]
        if [name for _, name, _ in rows] != [cell["instance"] for cell in traced]:
            first = next((index for index, (row, cell) in enumerate(zip(rows, traced)) if row[1] != cell["instance"]),
                         min(len(rows), len(traced)))
            faults.append(f"chain {number}: the flow's table and the netlist differ from position {first} "
                          f"({len(rows)} listed, {len(traced)} traced)")
        if {clock for _, _, clock in rows} != {chains[number]["clock"]}:
            faults.append(f"chain {number}: the flow's table gives clock {rows[0][2]}, the netlist {chains[number]['clock']}")
    return faults


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, level, chains, run):
    lines = [f"# Scan chains of {level} as routed, traced from scan-in to scan-out through its netlist",
             f"# by scripts/scan_tables.py from {run}. The flow stitches the chains with its",
             "# own odb script and writes no scan DEF, so this file is generated from the traced chains.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {level} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains.values():
        number = chain["chain"]
        lines.append(f"- chain_{number}")
        lines.append(f"  + PARTITION {chain['clock']}")
        lines.append(f"  + START PIN scan_in[{number}]")
        members = []
        tiles_done = set()
        for cell in chain["cells"]:
            if "tile" in cell:
                key = (cell["tile"], cell["tile_chain"])
                if key in tiles_done:
                    continue
                tiles_done.add(key)
                length = sum(1 for other in chain["cells"] if other.get("tile") == cell["tile"])
                members.append(f"{def_name(cell['tile'])} ( IN scan_in[{cell['tile_chain']}] ) "
                               f"( OUT scan_out[{cell['tile_chain']}] ) ( BITS {length} )")
            else:
                members.append(f"{def_name(cell['instance'])} ( IN SI ) ( OUT QN )")
        lines.append("  + ORDERED")
        lines += [f"      {member}" for member in members]
        lines.append(f"  + STOP PIN scan_out[{number}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[TILE, "parser"])
    parser.add_argument("results", type=pathlib.Path, help="the level's results folder, with 6_final.v and scan_chains.tsv")
    parser.add_argument("out", type=pathlib.Path, help="folder for LEVEL_scan_chains.tsv, LEVEL_scan_cells.tsv, LEVEL_scan.def")
    parser.add_argument("--tile-results", type=pathlib.Path, help="the tile's results folder, for the top")
    parser.add_argument("--run", default="a run whose commit was not recorded")
    args = parser.parse_args()

    tile_results = args.results if args.level == TILE else args.tile_results
    if tile_results is None:
        sys.exit("the top needs the tile's results folder as well")
    modules = read_netlist(tile_results / "6_final.v")
    tile = modules[TILE]
    index_nets(tile, modules)
    tile_chains = {number: trace_chain(tile, number) for number in range(scan_chain_count(tile))}
    faults = compare_with_flow(tile_chains, tile_results / "scan_chains.tsv")

    chains = tile_chains
    if args.level == "parser":
        modules.update(read_netlist(args.results / "6_final.v"))
        top = modules["parser"]
        index_nets(top, modules)
        chains = {number: trace_chain(top, number, tile_chains, tile) for number in range(scan_chain_count(top))}
        faults += compare_with_flow(chains, args.results / "scan_chains.tsv")
    if faults:
        print("\n".join(f"FAIL  {fault}" for fault in faults))
        sys.exit(f"{args.level}: the traced chains differ from the flow's chain tables")

    for chain in chains.values():
        finish_inversions(chain)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / f"{args.level}_scan_chains.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "clock", "scan_in", "scan_out", "length", "inverting", "tile", "tile_chain"])
        for chain in chains.values():
            number = chain["chain"]
            tiles = sorted({(cell["tile"], cell["tile_chain"]) for cell in chain["cells"] if "tile" in cell})
            tile_names = " ".join(name for name, _ in tiles) or "-"
            tile_numbers = " ".join(str(bit) for _, bit in tiles) or "-"
            writer.writerow([number, chain["clock"], f"scan_in[{number}]", f"scan_out[{number}]",
                             len(chain["cells"]), chain["inversion"], tile_names, tile_numbers])
    with open(args.out / f"{args.level}_scan_cells.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["chain", "position", "instance", "cell", "inverted_from_scan_in", "inverted_to_scan_out"])
        for chain in chains.values():
            for position, cell in enumerate(chain["cells"]):
                writer.writerow([chain["chain"], position, cell["instance"], cell["cell"], cell["from_in"], cell["to_out"]])
    write_def(args.out / f"{args.level}_scan.def", args.level, chains, args.run)

    lengths = [len(chain["cells"]) for chain in chains.values()]
    inverting = sum(chain["inversion"] for chain in chains.values())
    print(f"{args.level}: {len(chains)} chains traced, {min(lengths)} to {max(lengths)} cells, {sum(lengths)} in all, "
          f"{inverting} inverting, in the order of the flow's chain tables")


if __name__ == "__main__":
    main()
