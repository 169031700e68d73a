#!/usr/bin/env python3
"""Netlist edits of release 1.3's metal-only fix on the routed top.

Counter 4 takes each stage's beyond-window flag only where that stage's
beyond-packet flag is clear. The old OR of the eight beyond-window flags is
an AND4 and an AND5 of the inverted flags, which repeaters carry from the
aligned register in the east to the return register in the west. The AND5
stays, and its five inputs are moved to inverted terms of the new function:
stages 0 to 3 on its own inputs, and stages 4 to 7 in place of the AND4, which
is left without a load. Eight spares of the cluster nearest the tree make
them. The true beyond-window flag is taken at the inverter ahead of the
return register, and the inverted flags where the repeaters end. The terms
that feed the AND4's place take the inverted beyond-packet flag through spare
inverters of their own, since the return register's inverters are weak.
"""

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = 8
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^INV")


def read_netlist(path):
    """Cells with their pins, drivers and loads of every net."""
    text = path.read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = net.lstrip("\\").strip()
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_positions(path):
    """Centre of every component in microns."""
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        name = name.replace("\\", "")
        positions[name] = (int(x) / scale, int(y) / scale, master)
    return positions


def net_of(cells, name, pin):
    return cells[name][1][pin].lstrip("\\").strip()


def find_register(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"FAIL  {len(found)} registers match {pattern}")
    return found[0]


def source(cells, drivers, net):
    """The net's driver through buffers: (cell, pin, nets passed)."""
    passed = [net]
    while net in drivers:
        name, pin = drivers[net]
        master = cells[name][0]
        if not BUFFER.match(master):
            return name, pin, passed
        net = net_of(cells, name, "A")
        passed.append(net)
    return None, None, passed


def cone_inputs(cells, drivers, net, stop, seen=None):
    """Every gate input in the fan-in cone of net, stopping at registers."""
    seen = set() if seen is None else seen
    if net in seen or net not in drivers:
        return []
    seen.add(net)
    name, _ = drivers[net]
    master, pins = cells[name]
    if stop.match(master):
        return []
    found = []
    for pin, input_net in pins.items():
        if pin in OUTPUTS:
            continue
        input_net = input_net.lstrip("\\").strip()
        found.append((name, pin, input_net))
        found += cone_inputs(cells, drivers, input_net, stop, seen)
    return found


# Gates of the fix: spare, its inputs, its output net and that net's loads.
# An input reads a stage's flag (true window flag, inverted window or packet
# flag) or another gate's output; a load is a stage's input of the AND5, the
# AND5's input from the AND4, or a spare's pin.
PLAN = [
    ("nand2_3", {"A": ("window", 0), "B": ("packet_inverted", 0)}, "counter4_term_0", [("stage", 0)]),
    ("nand2_4", {"A": ("window", 1), "B": ("packet_inverted", 1)}, "counter4_term_1", [("stage", 1)]),
    ("aoi22_7", {"A1": ("window", 2), "A2": ("packet_inverted", 2), "B1": ("window", 3), "B2": ("packet_inverted", 3)},
     "counter4_term_2_3", [("stage", 2), ("stage", 3)]),
    ("ao22_9", {"A1": ("window", 4), "A2": ("packet_inverted", 4), "B1": ("window", 5), "B2": ("packet_inverted", 5)},
     "counter4_any_4_5", [("spare", "nor2_5", "A")]),
    ("inv_0", {"A": ("packet_inverted", 6)}, "counter4_packet_6", [("spare", "oai22_8", "A2")]),
    ("inv_1", {"A": ("packet_inverted", 7)}, "counter4_packet_7", [("spare", "oai22_8", "B2")]),
    ("oai22_8", {"A1": ("window_inverted", 6), "B1": ("window_inverted", 7)}, "counter4_any_6_7",
     [("spare", "nor2_5", "B")]),
    ("nor2_5", {}, "counter4_term_4_7", [("upper",)]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the start")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the start")
    parser.add_argument("--patch", type=Path, required=True, help="edits: instance, pin, net before, net after")
    parser.add_argument("--table", type=Path, required=True, help="the fix gate by gate, for the record")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    positions = read_positions(args.def_path)
    register = re.compile(r"^(SDF|DFF|ICG)")

    counter = find_register(cells, r"u_aligner\.count_increment\[4\]\S*")
    cone = cone_inputs(cells, drivers, net_of(cells, counter, "D"), register)

    # Each stage's flags beside the tree and the return register
    flags = {}
    leaves = {}
    for stage in range(STAGES):
        window_register = find_register(cells, rf"u_aligner\.aligned_vector\[{16 * stage + 2}\]\S*")
        returned = {}
        for bit in (1, 2):
            register_name = find_register(cells, rf"u_aligner\.return_vector\[{16 * stage + bit}\]\S*")
            inverter, _, _ = source(cells, drivers, net_of(cells, register_name, "D"))
            if inverter is None or not INVERTER.match(cells[inverter][0]):
                sys.exit(f"FAIL  stage {stage}: return register bit {bit} is not behind an inverter")
            aligned = find_register(cells, rf"u_aligner\.aligned_vector\[{16 * stage + bit}\]\S*")
            if net_of(cells, aligned, "QN") not in source(cells, drivers, net_of(cells, inverter, "A"))[2]:
                sys.exit(f"FAIL  stage {stage}: {inverter} does not read {aligned}")
            returned[bit] = inverter
        window_inverted = net_of(cells, window_register, "QN")
        found = [(name, pin, net) for name, pin, net in cone
                 if not BUFFER.match(cells[name][0]) and window_inverted in source(cells, drivers, net)[2]]
        if len(found) != 1:
            sys.exit(f"FAIL  stage {stage}: {len(found)} gates of counter 4's cone read {window_register}")
        leaves[stage] = found[0]
        flags[stage] = {
            "window": net_of(cells, returned[2], "Y"),
            "window_inverted": found[0][2],
            "packet_inverted": net_of(cells, returned[1], "A"),
        }

    # The tree: stages 0 to 3 on the upper gate, 4 to 7 on the lower one,
    # whose output is one input of the upper gate
    upper = {leaves[stage][0] for stage in range(4)}
    lower = {leaves[stage][0] for stage in range(4, STAGES)}
    if len(upper) != 1 or len(lower) != 1:
        sys.exit(f"FAIL  counter 4's tree is not one gate for stages 0 to 3 and one for 4 to 7")
    upper, lower = upper.pop(), lower.pop()
    lower_output = net_of(cells, lower, "Y")
    joins = [pin for pin, net in cells[upper][1].items() if net.lstrip("\\").strip() == lower_output]
    if len(joins) != 1:
        sys.exit(f"FAIL  {upper} does not read {lower}'s output once")
    upper_input = (upper, joins[0], lower_output)

    # The cluster nearest the tree
    tree = [positions[name][:2] for name in (upper, lower)]
    centre = (sum(x for x, _ in tree) / len(tree), sum(y for _, y in tree) / len(tree))
    ties = [name for name in positions if re.fullmatch(r"spare_\d+_tie", name)]
    if not ties:
        sys.exit("FAIL  the start has no spare clusters")
    tie = min(ties, key=lambda name: (math.dist(positions[name][:2], centre), name))
    cluster = tie[:-len("_tie")]
    tie_net = f"{tie}_low"

    edits = []
    rows = []
    for kind, inputs, output, targets in PLAN:
        gate = f"{cluster}_{kind}"
        if gate not in cells:
            sys.exit(f"FAIL  no spare {gate}")
        for pin, (flag, stage) in inputs.items():
            if net_of(cells, gate, pin) != tie_net:
                sys.exit(f"FAIL  {gate}/{pin} is not on {tie_net}")
            edits.append((gate, pin, tie_net, flags[stage][flag]))
        edits.append((gate, "Y", "-", output))
        loads_of_output = []
        for target in targets:
            if target[0] == "stage":
                edits.append((*leaves[target[1]], output))
                loads_of_output.append(f"{leaves[target[1]][0]}/{leaves[target[1]][1]}")
            elif target[0] == "upper":
                edits.append((*upper_input, output))
                loads_of_output.append(f"{upper_input[0]}/{upper_input[1]}")
            else:
                load = f"{cluster}_{target[1]}"
                if net_of(cells, load, target[2]) != tie_net:
                    sys.exit(f"FAIL  {load}/{target[2]} is not on {tie_net}")
                edits.append((load, target[2], tie_net, output))
                loads_of_output.append(f"{load}/{target[2]}")
        x, y = positions[gate][:2]
        reach = max(abs(x - tree_x) + abs(y - tree_y) for tree_x, tree_y in tree)
        rows.append((gate, cells[gate][0], " ".join(f"{pin}={flags[stage][flag]}" for pin, (flag, stage) in inputs.items()),
                     output, " ".join(loads_of_output), f"{x:.2f}", f"{y:.2f}", f"{reach:.1f}"))

    with args.patch.open("w") as out:
        out.write("# Generated by scripts/metal_fix.py from the start's routed netlist and DEF; do not edit.\n")
        out.write("instance\tpin\tbefore\tafter\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    with args.table.open("w") as out:
        out.write("# Generated by scripts/metal_fix.py; do not edit.\n")
        out.write("spare\tcell\tinputs from logic\toutput net\tloads moved to it\tx um\ty um\tdistance to the tree um\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    for row in rows:
        print("  ".join(str(field) for field in row))
    print(f"cluster {cluster}: {len(edits)} edits, {len(PLAN)} spares used, {lower} left without a load")


if __name__ == "__main__":
    main()
