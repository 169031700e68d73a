#!/usr/bin/env python3
"""Power of one level from the sign-off power run, by group, cell kind and unit."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk", "ring_clk"]

# Cell masters
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
VT = [("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")]

# Names of the cells that the router's repair adds, and of the buffers that
# the port and scan scripts put behind the test pins. Cells that the clock
# tree reaches are clock cells whatever their name. Remapped and cloned gates
# stay in the logic, since they replace gates of the synthesized netlist.
REPAIR = re.compile(r"^(?P<prefix>hold|rebuffer|split|max_cap|load_slew|input|output|wire)\d+$")
PORT_BUFFER = re.compile(r"^(?P<prefix>scan_in|scan_out|scan_en|test_mode)\d*_buffer$")
REPAIR_LOGIC = re.compile(r"^(?P<prefix>remap|clone)\d+$")

GROUPS = ["clock tree", "clock gates", "registers", "combinational logic", "hold and repair", "physical", "spare",
          "tiles"]
ORIGINS = ["clock buffers", "clock gates", "registers", "logic", "logic remapped by repair", "hold buffers",
           "repair and port buffers", "spare cells", "physical cells", "tiles"]

# In the tile, a register belongs to the unit that computes its D input. The
# key copies are the lookahead's, the hit vectors the match's, the gaps,
# length set-up and amount copies the length unit's, and the selected entry's
# fields the field select's. The rest of r0_* to r4_* carries the packet down
# the pipeline. The rotator has no register of its own and owns the logic in
# front of out_window.
UNITS = ["R0 window", "R0 fields", "lookahead", "R1 window", "R1 fields", "match", "R2 window", "R2 fields",
         "field select", "length", "R3 window", "R3 fields", "R4 window", "R4 fields", "rotator", "table",
         "ring node", "resets", "scan out", "spare", "physical", "other"]
PIPELINE = re.compile(r"^r(?P<stage>[0-4])_(?P<field>[a-z_]+)(\[\d+\])?\$")
LOOKAHEAD = {"r1_key"}
MATCH = {"r2_hit_fields", "r2_hit_length", "r2_hit_position", "r2_any_hit"}
FIELD_SELECT = {"r3_next_state", "r3_next_offset", "r3_header_type", "r3_base", "r3_scale", "r3_field"}
LENGTH = {"r2_window_gap_negative", "r2_window_gap", "r2_packet_gap_negative", "r2_packet_gap", "r3_field_shift",
          "r3_field_mask_scaled", "r3_count_mask", "r3_end_base", "r3_end_clamped", "r3_window_full",
          "r3_window_room", "r3_window_clamped", "r3_packet_full", "r3_packet_room", "r3_packet_clamped",
          "r4_amount"}
SUBMODULES = {"u_table": "table", "u_ring_node": "ring node", "u_resets": "resets"}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{}.,;:=]|\S",
                   re.DOTALL)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

failures = []


def fail(text):
    failures.append(text)


def stop(text):
    failures.append(text)
    print("\n".join(f"FAIL  {text}" for text in failures))
    sys.exit(1)


def milliwatts(value):
    return f"{value:.3f}"


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        stop(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        stop(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        stop(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(path):
    """Rows of the per-instance power table, in watts."""
    if not path.is_file():
        stop(f"{path} is missing")
    rows = {}
    bad = []
    unbalanced = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            stop(f"{path}: header {header}, wanted {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields, wanted {len(COLUMNS)}")
                if not fields[0] or not fields[1]:
                    raise ValueError("no instance or cell name")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                bad.append(f"line {number}: {error}")
                continue
            if fields[0] in rows:
                bad.append(f"line {number}: {fields[0]} appears twice")
                continue

            # A row whose parts don't add up to its total is refused, since an edited row would otherwise
            # pass unseen whenever its change is within the tolerance.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                unbalanced.append(f"line {number}: {fields[0]} parts add up to {internal + switching + leakage:g} W, "
                                  f"total {total:g} W")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    for text in (unbalanced + bad)[:10]:
        fail(f"{path}: {text}")
    if len(unbalanced + bad) > 10:
        fail(f"{path}: {len(unbalanced + bad) - 10} more rows unread or unbalanced")
    if bad:
        stop(f"{path}: unread rows: {len(bad)}")
    return rows


def read_lef(paths):
    """Area, class and pin direction and use of every macro."""
    areas = {}
    classes = {}
    pins = {}
    for path in paths:
        if not path.is_file():
            stop(f"LEF {path} is missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[macro].setdefault(bus_base(pin), {"direction": None, "use": "SIGNAL"})
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[macro][bus_base(pin)][words[0].lower()] = words[1]
            elif pin is None and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
            elif pin is None and words[0] == "CLASS":
                classes[macro] = words[1]
    return areas, classes, pins


class Netlist:
    """One flat module of a routed Verilog netlist."""

    def __init__(self, path):
        if not path.is_file():
            stop(f"netlist {path} is missing")
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            if match.group().startswith(("//", "/*")):
                continue
            self.tokens.append(match.group())
            self.offsets.append(match.start())
        self.ranges = {}
        self.ports = {}
        self.masters = {}
        self.connections = {}
        self.modules = 0
        self.parse()

    def line(self, index):
        return self.text.count("\n", 0, self.offsets[min(index, len(self.offsets) - 1)]) + 1

    def expect(self, index, token):
        if index >= len(self.tokens) or self.tokens[index] != token:
            found = self.tokens[index] if index < len(self.tokens) else "end of file"
            stop(f"{self.path} line {self.line(index)}: '{found}' where '{token}' was expected")
        return index + 1

    def identifier(self, index):
        token = self.tokens[index] if index < len(self.tokens) else ""
        if token.startswith("\\"):
            return token[1:], index + 1
        if re.match(r"^[A-Za-z_]", token) and token not in KEYWORDS:
            return token, index + 1
        stop(f"{self.path} line {self.line(index)}: '{token}' is not a name")

    def bits(self, name, low, high):
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]

    def reference(self, index):
        """Nets of one connection: a name, a bit or part of a bus, a constant or a concatenation."""
        token = self.tokens[index]
        if token == "{":
            nets = []
            index += 1
            while True:
                part, index = self.reference(index)
                nets += part
                if self.tokens[index] == "}":
                    return nets, index + 1
                index = self.expect(index, ",")
        if "'" in token:
            return [], index + 1
        name, index = self.identifier(index)
        if self.tokens[index] == "[":
            first = int(self.tokens[index + 1])
            if self.tokens[index + 2] == ":":
                last = int(self.tokens[index + 3])
                return self.bits(name, last, first), self.expect(index + 4, "]")
            return [f"{name}[{first}]"], self.expect(index + 2, "]")
        if name in self.ranges:
            return self.bits(name, *self.ranges[name]), index
        return [name], index

    def declaration(self, index):
        kind = self.tokens[index]
        index += 1
        span = None
        if self.tokens[index] == "[":
            high, low = int(self.tokens[index + 1]), int(self.tokens[index + 3])
            index = self.expect(index + 4, "]")
            span = (low, high)
        while True:
            name, index = self.identifier(index)
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = kind
            if self.tokens[index] == ";":
                return index + 1
            index = self.expect(index, ",")

    def instance(self, index):
        master, index = self.identifier(index)
        name, index = self.identifier(index)
        if name in self.masters:
            stop(f"{self.path} line {self.line(index)}: instance {name} appears twice")
        index = self.expect(index, "(")
        connections = []
        while self.tokens[index] != ")":
            index = self.expect(index, ".")
            pin, index = self.identifier(index)
            index = self.expect(index, "(")
            nets = []
            if self.tokens[index] != ")":
                nets, index = self.reference(index)
            index = self.expect(index, ")")
            connections.append((pin, nets))
            if self.tokens[index] == ",":
                index += 1
        self.masters[name] = master
        self.connections[name] = connections
        return self.expect(index + 1, ";")

    def parse(self):
        try:
            self.statements()
        except IndexError:
            stop(f"{self.path}: ends inside a statement")
        if self.modules != 1:
            stop(f"{self.path}: {self.modules} modules, wanted one flat module")

    def statements(self):
        index = 0
        while index < len(self.tokens):
            token = self.tokens[index]
            if token == "module":
                self.modules += 1
                while self.tokens[index] != ";":
                    index += 1
                index += 1
            elif token == "endmodule":
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                index = self.declaration(index)
            elif token == "assign":
                stop(f"{self.path} line {self.line(index)}: assign statements are not read")
            elif token.startswith("\\") or re.match(r"^[A-Za-z_]", token):
                index = self.instance(index)
            else:
                stop(f"{self.path} line {self.line(index)}: unread '{token}'")

    def port_nets(self, name):
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]


class Graph:
    """Drivers and loads of every net, with the pins' directions from the LEF."""

    def __init__(self, netlist, pins):
        self.driver = {}
        self.input_ports = set()
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.clock_inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.output_ports = {}
        for port, direction in netlist.ports.items():
            for net in netlist.port_nets(port):
                if direction == "input":
                    self.input_ports.add(net)
                else:
                    self.output_ports[net] = port
        for name, connections in netlist.connections.items():
            master = netlist.masters[name]
            if master not in pins:
                stop(f"no LEF macro for {master} ({name})")
            for pin, nets in connections:
                info = pins[master].get(bus_base(pin))
                if info is None or info["direction"] is None:
                    stop(f"{master} has no pin {pin} with a direction in the LEF ({name})")
                if info["direction"] == "OUTPUT":
                    for net in nets:
                        if net in self.driver or net in self.input_ports:
                            stop(f"net {net} is driven by {self.driver.get(net, 'a port')} and {name}")
                        self.driver[net] = name
                    self.outputs[name] += nets
                else:
                    for net in nets:
                        self.loads[net].append((name, pin))
                    if info["use"] == "CLOCK":
                        self.clock_inputs[name] += nets
                    else:
                        self.inputs[name] += nets


def vt_of(master):
    for suffix, name in VT:
        if master.endswith(suffix):
            return name
    return None


def short_master(master):
    for suffix, name in VT:
        if master.endswith(suffix):
            return f"{master[:-len(suffix)]} {name}"
    return master


def clock_network(graph, masters, classes, netlist):
    """Buffers, inverters and clock gates reached from the clock ports."""
    cells = set()
    into_logic = set()
    pending = []
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            fail(f"clock port {port} is not in the netlist")
            continue
        pending += netlist.port_nets(port)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in graph.loads[net]:
            master = masters[name]
            through = BUFFER.match(master) or (CLOCK_GATE.match(master) and net in graph.clock_inputs[name])
            if not through:
                if net not in graph.clock_inputs[name] and classes.get(master) != "BLOCK":
                    into_logic.add(name)
                continue
            cells.add(name)
            for output in graph.outputs[name]:
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return cells, into_logic


def group_of(name, master, clock_cells, classes):
    if classes.get(master) == "BLOCK":
        return "tiles"
    if name.startswith("spare") and not FILL.match(master):
        return "spare"
    if PHYSICAL.match(master):
        return "physical"
    if name in clock_cells:
        return "clock gates" if CLOCK_GATE.match(master) else "clock tree"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if (REPAIR.match(name) or PORT_BUFFER.match(name)) and BUFFER.match(master):
        return "hold and repair"
    return "combinational logic"


def origin_of(name, group):
    if group == "hold and repair":
        return "hold buffers" if name.startswith("hold") else "repair and port buffers"
    if group == "combinational logic":
        return "logic remapped by repair" if REPAIR_LOGIC.match(name) else "logic"
    return {"clock tree": "clock buffers", "spare": "spare cells", "physical": "physical cells"}.get(group, group)


def register_unit(name):
    match = PIPELINE.match(name)
    if match:
        signal = f"r{match['stage']}_{match['field']}"
        for unit, signals in (("lookahead", LOOKAHEAD), ("match", MATCH), ("field select", FIELD_SELECT),
                              ("length", LENGTH)):
            if signal in signals:
                return unit
        return f"R{match['stage']} {'window' if match['field'] == 'window' else 'fields'}"
    return SUBMODULES.get(name.split(".")[0], "other")


def port_unit(port):
    if port == "out_window":
        return "rotator"
    if port.startswith("out_") or port.startswith("result"):
        return "R4 fields"
    if port.startswith("ring_out"):
        return "ring node"
    if port == "scan_out":
        return "scan out"
    return "other"


def unit_weights(graph, groups):
    """Endpoints that each clock, logic and repair cell reaches, counted by unit.

    Logic and repair cells are walked back from the D, SI and SE pins of every
    register, from the enable pins of the clock gates and from the output
    ports, through logic and repair cells only. Clock cells are walked back
    from the registers' clock pins. A cell reached from two units shares its
    power between them in proportion to the endpoints that it reaches in
    each, and counts as a cell of the unit with the most.
    """
    weights = collections.defaultdict(collections.Counter)
    registers = {name: register_unit(name) for name, group in groups.items() if group == "registers"}

    # Clock cells
    for name, unit in registers.items():
        pending = list(graph.clock_inputs[name])
        while pending:
            cell = graph.driver.get(pending.pop())
            if cell is None or groups[cell] not in ("clock tree", "clock gates"):
                continue
            weights[cell][unit] += 1
            pending += graph.clock_inputs[cell] if groups[cell] == "clock gates" else graph.inputs[cell]

    # Logic and repair cells
    endpoints = [(unit, graph.inputs[name]) for name, unit in registers.items()]
    for name, group in groups.items():
        if group == "clock gates":
            endpoints.append((plurality(weights[name]), graph.inputs[name]))
    for net, port in graph.output_ports.items():
        endpoints.append((port_unit(port), [net]))
    for unit, nets in endpoints:
        pending = list(nets)
        visited = set()
        while pending:
            cell = graph.driver.get(pending.pop())
            if cell is None or cell in visited or groups[cell] not in ("combinational logic", "hold and repair"):
                continue
            visited.add(cell)
            weights[cell][unit] += 1
            pending += graph.inputs[cell]
    return registers, weights


def plurality(counter):
    if not counter:
        return "other"
    most = max(counter.values())
    return next(unit for unit in UNITS if counter[unit] == most)


def agreement(label, ours, theirs, tolerance):
    difference = 100 * abs(ours - theirs) / abs(theirs) if theirs else (0.0 if ours == 0 else math.inf)
    text = f"{label} {milliwatts(ours)} mW against sign-off's {milliwatts(theirs)} mW ({difference:.3f}%)"
    if difference > tolerance:
        fail(f"{text}, over {tolerance}%")
        return f"FAIL  {text}, over {tolerance}%"
    return f"pass  {text}"


def table_header(key_name, extra_names=()):
    return [key_name, "cells", *extra_names, "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]


def table_rows(keys, totals, key_name, extra_names=()):
    """Rows of a breakdown table with its total line, in mW."""
    rows = [table_header(key_name, extra_names)]
    summed = collections.Counter()
    for key in keys:
        entry = totals[key]
        rows.append([key, str(round(entry["cells"])), *(str(round(entry[name])) for name in extra_names),
                     f"{entry['area']:.3f}", *(milliwatts(entry[part]) for part in
                                               ("internal", "switching", "leakage", "total"))])
        summed.update(entry)
    rows.append(["total", str(round(summed["cells"])), *(str(round(summed[name])) for name in extra_names),
                 f"{summed['area']:.3f}", *(milliwatts(summed[part]) for part in
                                            ("internal", "switching", "leakage", "total"))])
    return rows


def write_table(path, banner, rows):
    with path.open("w") as table:
        table.write(f"# {banner}\n")
        for row in rows:
            table.write("\t".join(row) + "\n")


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder of the level")
    parser.add_argument("--netlist", type=Path, required=True, help="routed Verilog netlist of the level")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell or tile LEF, repeatable")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--tile-signoff", type=Path, help="sign-off run folder of the tile, for the block figure")
    arguments = parser.parse_args()

    figures = read_figures(arguments.signoff)
    tile_figures = read_figures(arguments.tile_signoff) if arguments.tile_signoff else None
    rows = read_instances(arguments.signoff / "power" / "instances.tsv")
    areas, classes, pins = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, pins)

    # Power table against netlist
    masters = netlist.masters
    mismatches = len(failures)
    absent = [name for name, row in rows.items() if name not in masters and not FILL.match(row[0])]
    unpowered = [name for name in masters if name not in rows]
    differing = [name for name, row in rows.items() if name in masters and masters[name] != row[0]]
    for names, text in ((absent, "in the power table but not in the netlist"),
                        (unpowered, "in the netlist but not in the power table"),
                        (differing, "of another cell in the power table than in the netlist")):
        if names:
            fail(f"{len(names)} instance{'s' if len(names) > 1 else ''} {text}, first {', '.join(sorted(names)[:5])}")
    unsized = sorted({row[0] for row in rows.values() if row[0] not in areas})
    if unsized:
        fail(f"no LEF size for {', '.join(unsized[:5])}")
    if len(failures) > mismatches:
        stop("the power table, the netlist and the LEF are not of one layout")

    # Groups
    clock_cells, clock_into_logic = clock_network(graph, masters, classes, netlist)
    cell_of = {name: row[0] for name, row in rows.items()}
    groups = {name: group_of(name, master, clock_cells, classes) for name, master in cell_of.items()}
    parts = {name: {"cells": 1, "area": areas.get(row[0], 0.0), "internal": row[1] * 1e3,
                    "switching": row[2] * 1e3, "leakage": row[3] * 1e3, "total": row[4] * 1e3}
             for name, row in rows.items()}
    group_totals = collections.defaultdict(collections.Counter)
    for name, group in groups.items():
        group_totals[group].update(parts[name])
    for group in GROUPS:
        group_totals[group]["dynamic"] = group_totals[group]["internal"] + group_totals[group]["switching"]
    tiles = [name for name, group in groups.items() if group == "tiles"]
    powered_tiles = [name for name in tiles if parts[name]["total"] != 0]
    if powered_tiles:
        fail(f"tile instances with power of their own in the top's table: {', '.join(powered_tiles)}")

    # Kinds
    kinds = {"origin": collections.defaultdict(collections.Counter),
             "threshold voltage": collections.defaultdict(collections.Counter),
             "register": collections.defaultdict(collections.Counter)}
    for name, group in groups.items():
        master = cell_of[name]
        kinds["origin"][origin_of(name, group)].update(parts[name])
        if group not in ("physical", "tiles"):
            kinds["threshold voltage"][vt_of(master) or "other"].update(parts[name])
        if group == "registers":
            kinds["register"][short_master(master)].update(parts[name])

    # Units
    units = None
    if arguments.level == "parse_stage":
        registers, weights = unit_weights(graph, groups)
        units = collections.defaultdict(collections.Counter)
        for name, group in groups.items():
            if group in ("spare", "physical"):
                shares = {group: 1.0}
                counted = group
            elif name in registers:
                shares = {registers[name]: 1.0}
                counted = registers[name]
                units[counted]["registers"] += 1
            elif weights[name]:
                reached = sum(weights[name].values())
                shares = {unit: count / reached for unit, count in weights[name].items()}
                counted = plurality(weights[name])
            else:
                shares = {"other": 1.0}
                counted = "other"
            units[counted]["cells"] += 1
            for unit, share in shares.items():
                for part in ("area", "internal", "switching", "leakage", "total"):
                    units[unit][part] += share * parts[name][part]

    # Agreement with the sign-off figures
    own = sum(part["total"] for part in parts.values())
    own_figure = figures["power_mw"] - figures["macro_power_mw"]
    lines = []
    label = "own instances' total" if tiles else "total"
    lines.append(agreement(label, own, own_figure, arguments.tolerance_pct))
    for part in ("internal", "switching", "leakage"):
        summed = sum(entry[part] for entry in parts.values())
        lines.append(agreement(f"{part} power", summed, figures[f"{part}_power_mw"], arguments.tolerance_pct))
    clock = group_totals["clock tree"]["total"] + group_totals["clock gates"]["total"]
    lines.append(agreement("clock tree and gates", clock, figures["clock_power_mw"], arguments.tolerance_pct))

    # Sign-off counts the spare registers as sequential and the spare gates as combinational.
    sequential = group_totals["registers"]["total"] + sum(
        parts[name]["total"] for name, group in groups.items() if group == "spare" and REGISTER.match(cell_of[name]))
    lines.append(agreement("registers", sequential, figures["sequential_power_mw"], arguments.tolerance_pct))
    combinational = own - clock - sequential
    lines.append(agreement("logic, repair, spare and physical cells", combinational,
                           figures["combinational_power_mw"], arguments.tolerance_pct))
    if units is not None:
        lines.append(agreement("units' sum", sum(entry["total"] for entry in units.values()), own_figure,
                               arguments.tolerance_pct))
    if tile_figures is not None:
        lines.append(agreement(f"{len(tiles)} tiles at the tile run's power",
                               len(tiles) * tile_figures["power_mw"], figures["macro_power_mw"],
                               arguments.tolerance_pct))
    elif tiles:
        fail(f"{len(tiles)} tile instances and no --tile-signoff for their power")

    # Tables
    arguments.out.mkdir(parents=True, exist_ok=True)
    banner = f"{Path(__file__).name} from sign-off folder {arguments.signoff}, level {arguments.level}"
    present = [group for group in GROUPS if group_totals[group]["cells"]]
    group_rows = table_rows(present, group_totals, "group")
    write_table(arguments.out / f"{arguments.level}_groups.tsv", banner, group_rows)
    kind_rows = [["section", *table_header("kind")]]
    for section, totals in kinds.items():
        order = ORIGINS if section == "origin" else sorted(totals)
        for row in table_rows([key for key in order if totals[key]["cells"]], totals, "kind")[1:]:
            kind_rows.append([section, *row])
    write_table(arguments.out / f"{arguments.level}_kinds.tsv", banner, kind_rows)
    if units is not None:
        unit_rows = table_rows([unit for unit in UNITS if units[unit]["cells"] or units[unit]["total"]], units,
                               "unit", ("registers",))
        write_table(arguments.out / f"{arguments.level}_units.tsv", banner, unit_rows)

    # Summary
    checks = [f"FAIL  {text}" for text in failures if not any(text in line for line in lines)] + lines
    summary = [f"power of {arguments.level} from {arguments.signoff}, at TT with sign-off's activity and "
               f"parasitics", *checks, ""]
    if tile_figures is not None:
        block = own + len(tiles) * tile_figures["power_mw"]
        summary.append(f"block: {milliwatts(own)} mW own + {len(tiles)} x {milliwatts(tile_figures['power_mw'])} "
                       f"mW tiles = {milliwatts(block)} mW (sign-off's top figure {milliwatts(figures['power_mw'])} "
                       f"mW)")
        summary.append("")
    split = [["dynamic by group", "mW", "share"]]
    for group in present:
        split.append([group, milliwatts(group_totals[group]["dynamic"]),
                      f"{100 * group_totals[group]['dynamic'] / own:.1f}%" if own else "-"])
    leakage = sum(group_totals[group]["leakage"] for group in present)
    split.append(["leakage, all groups", milliwatts(leakage), f"{100 * leakage / own:.1f}%" if own else "-"])
    split.append(["total", milliwatts(own), "100.0%"])
    summary += aligned(split) + [""] + aligned(group_rows) + [""]
    if units is not None:
        summary += aligned(unit_rows) + [""]
    summary += aligned(kind_rows)
    logic_cells = kinds["threshold voltage"]
    counted = sum(logic_cells[vt]["cells"] for vt in logic_cells)
    summary += ["", "threshold voltage, share of the standard cells without physical cells: " + ", ".join(
        f"{vt} {100 * logic_cells[vt]['cells'] / counted:.1f}%" for vt in sorted(logic_cells)) if counted else ""]

    # Names of added cells
    repaired = collections.Counter()
    clocked = collections.Counter()
    for name in masters:
        match = REPAIR.match(name) or PORT_BUFFER.match(name) or REPAIR_LOGIC.match(name)
        if name in clock_cells:
            clocked[re.match(r"[A-Za-z_]+?(?=_?[\d.\[]|$)", name).group()] += 1
        elif match:
            repaired[match["prefix"]] += 1
    summary.append("repair and port cells by name: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                                                repaired.most_common()))
    summary.append("clock cells by name: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                                      clocked.most_common()))
    if clock_into_logic:
        summary.append(f"clock nets into logic other than buffers, gates and registers: {len(clock_into_logic)} "
                       f"cells, first {sorted(clock_into_logic)[0]}")
    (arguments.out / f"{arguments.level}.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
