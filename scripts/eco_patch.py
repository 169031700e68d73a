#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

The registers and clock gates that the RTL change touches take their fan-in
cone from the new synthesized netlist. Gates of that cone that exist in the
routed netlist with the same cone are reused, and the rest are copied with a
prefix. Gates that drive nothing afterwards are removed. Synthesis also
restructures cones whose function did not change. These are listed but keep
their routed logic, and the equivalence proof of the patched netlist against
the new one covers them. The results are the database edits as a Tcl script,
the patched netlist and a table of the patch.
"""

import argparse
import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:].replace("[", "\\[").replace("]", "\\]")
        yield word


class Netlist:
    def __init__(self, path, lef_pins):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.order = []
        self.lef_pins = lef_pins
        self.read(path)
        self.link()

    def read(self, path):
        words = list(tokens(open(path).read()))
        position = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                raise SystemExit(f"{path}: expected {word!r}, found {words[position]!r} at word {position}")
            position += 1

        while words[position] != "module":
            position += 1
        position += 1
        self.name = words[position]
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position] == "[":
                    high, low = int(words[position + 1]), int(words[position + 3])
                    width = (high, low)
                    position += 5
                while True:
                    name = words[position]
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    position += 1
                    if words[position] == ";":
                        position += 1
                        break
                    expect(",")
                continue
            cell, name = words[position], words[position + 1]
            position += 2
            expect("(")
            connections = {}
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                depth = 1
                expression = []
                while True:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(words[position])
                    position += 1
                position += 1
                connections[pin] = self.bits(expression)
                if words[position] == ",":
                    position += 1
            position += 1
            expect(";")
            self.cells[name] = (cell, connections)
            self.order.append(name)

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            parts, current, depth = [], [], 0
            for word in expression[1:-1]:
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += word == "["
                depth -= word == "]"
                current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"\d+'b", expression[0]):
            value = expression[0].split("'b")[1].replace("_", "")
            return [f"const{digit}" for digit in value]
        name = expression[0]
        if len(expression) == 1:
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if len(expression) == 4:
            return [f"{name}[{expression[2]}]"]
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def pin_bits(self, cell, pin, count):
        if count == 1 and pin in self.lef_pins.get(cell, {}):
            return [pin]
        names = [name for name in self.lef_pins.get(cell, {}) if name.startswith(pin + "[")]
        if len(names) != count:
            raise SystemExit(f"{cell} pin {pin}: {count} bits connected, {len(names)} in the LEF")
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def link(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for name in self.order:
            cell, connections = self.cells[name]
            if cell not in self.lef_pins:
                raise SystemExit(f"cell {cell} of {name} is in no LEF")
            flat = {}
            for pin, nets in connections.items():
                for bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                    flat[bit] = net
            self.pins[name] = flat
            for pin, net in flat.items():
                direction = self.lef_pins[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"{name}: pin {pin} is not in the LEF of {cell}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            for net in self.bits([port]):
                if direction == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads[net].append(("port", net))

    def kind(self, name):
        cell = self.cells[name][0]
        if cell not in self.lef_pins or any(pin.find("[") > 0 for pin in self.lef_pins[cell]):
            return "macro"
        if cell.startswith("parse_stage"):
            return "macro"
        if SEQUENTIAL.match(cell):
            return "register"
        if cell.startswith("TIE"):
            return "tie"
        return "gate"


def family(cell):
    return re.sub(r"(x\d+\w*|xp\d+\w*)?_ASAP7_75t_\w+$", "", cell)


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Cones:
    """Structural signatures of every net, with registers, blocks, ports and
    constants as leaves, so that two netlists can be compared by cone."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("const"):
            return ("const", net[-1])
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        if name == "port":
            return ("port", net)
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", register_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "tie":
            return ("const", "1" if pin == "H" else "0")
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            cell = self.netlist.cells[name][0]
            inputs = [(pin, self.netlist.pins[name][pin]) for pin in sorted(self.netlist.pins[name])
                      if self.netlist.lef_pins[cell][pin] != "OUTPUT"]
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            kind = family(cell)
            if kind.startswith("BUF") or kind.startswith("HB"):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                parts = [(pin, self.memo[input_net]) for pin, input_net in inputs]
                if SYMMETRIC.match(kind):
                    parts = sorted(signature for _, signature in parts)
                output = self.netlist.driver[current][1]
                self.memo[current] = hashlib.sha1(repr((kind, output, parts)).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    found = {}
    for name in netlist.order:
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        cell = netlist.cells[name][0]
        for pin, net in netlist.pins[name].items():
            if netlist.lef_pins[cell][pin] == "OUTPUT" or pin in ("CLK", "clk", "ring_clk"):
                continue
            key = (register_name(name) if kind == "register" else name, pin)
            found[key] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            for net in netlist.bits([port]):
                found[("port", net)] = net
    return found


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", plain) and "\\" not in name:
        return plain
    return "\\" + plain + " "


def write_patched(routed_path, out_path, new_cells, new_nets, connections, rewired):
    text = open(routed_path).read()
    for target, pin, old_net, source in rewired:
        start = text.find(verilog_name(target))
        end = text.find(";", start)
        if start < 0:
            raise SystemExit(f"no instance {target} in {routed_path}")
        block = text[start:end]
        patched, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", f".{pin}({verilog_name(source)})", block)
        if count != 1:
            raise SystemExit(f"no single pin {pin} on {target}")
        text = text[:start] + patched + text[end:]
    pins = collections.defaultdict(list)
    for name, pin, net in connections:
        pins[name].append(f".{pin}({verilog_name(net)})")
    lines = [f" wire {verilog_name(net)};" for net in new_nets]
    for name, cell, _ in new_cells:
        lines.append(f" {cell} {verilog_name(name)} ({', '.join(pins[name])});")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(out_path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--endpoint", action="append", required=True,
                        help="INSTANCE/PIN of a changed register or clock gate, * as wildcard")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--table", required=True)
    parser.add_argument("--verilog", required=True, help="routed netlist with the copied cones")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    routed = Netlist(args.routed, lef_pins)
    old_cones, new_cones = Cones(old), Cones(new)

    # Changed endpoints
    old_ends, new_ends = endpoints(old), endpoints(new)
    if set(old_ends) != set(new_ends):
        missing = sorted(set(old_ends) ^ set(new_ends))[:10]
        raise SystemExit(f"the netlists differ in registers, blocks or ports: {missing}")
    restructured = sorted(key for key in new_ends
                          if old_cones.signature(old_ends[key]) != new_cones.signature(new_ends[key]))
    changed = []
    for pattern in args.endpoint:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [key for key in restructured if expression.match(f"{key[0]}/{key[1]}".replace("\\", ""))]
        if not matched:
            raise SystemExit(f"no endpoint with a new cone matches {pattern}")
        changed.extend(key for key in matched if key not in changed)
    changed.sort()

    # Gates of the old netlist by cone, for reuse where the routed netlist still has them
    old_by_signature = {}
    for net, (name, pin) in old.driver.items():
        if name != "port" and old.kind(name) == "gate":
            old_by_signature.setdefault(old_cones.signature(net), (name, pin))
    routed_registers = {register_name(name): name for name in routed.order
                        if routed.kind(name) in ("register", "macro")}

    def routed_net(inst, pin):
        if inst not in routed.pins or pin not in routed.pins[inst]:
            raise SystemExit(f"the routed netlist has no pin {inst}/{pin}")
        return routed.pins[inst][pin]

    new_cells = []
    new_nets = []
    connections = []
    mapped = {}
    reused = set()

    def map_net(net):
        if net in mapped:
            return mapped[net]
        leaf = new_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                result = ("net", net)
            elif leaf[0] in ("register", "macro"):
                inst = routed_registers.get(leaf[1]) if leaf[0] == "register" else leaf[1]
                if inst is None:
                    raise SystemExit(f"register {leaf[1]} is not in the routed netlist")
                result = ("net", routed_net(inst, leaf[2]))
            elif leaf[0] == "const":
                cell = "TIEHIx1_ASAP7_75t_L" if leaf[1] == "1" else "TIELOx1_ASAP7_75t_L"
                name = f"{args.prefix}tie{len(new_cells)}"
                net_name = f"{args.prefix}net{len(new_nets)}"
                new_nets.append(net_name)
                new_cells.append((name, cell, "constant"))
                connections.append((name, "H" if leaf[1] == "1" else "L", net_name))
                result = ("net", net_name)
            else:
                raise SystemExit(f"net {net} of the new cone is undriven")
            mapped[net] = result
            return result
        signature = new_cones.signature(net)
        match = old_by_signature.get(signature)
        if match and match[0] in routed.pins and match[1] in routed.pins[match[0]]:
            reused.add(match[0])
            result = ("net", routed.pins[match[0]][match[1]])
            mapped[net] = result
            return result
        name, pin = new.driver[net]
        cell = new.cells[name][0]
        copy = f"{args.prefix}{name}"
        net_name = f"{args.prefix}net{len(new_nets)}"
        new_nets.append(net_name)
        mapped[net] = ("net", net_name)
        new_cells.append((copy, cell, name))
        connections.append((copy, pin, net_name))
        for input_pin, input_net in new.pins[name].items():
            if lef_pins[cell][input_pin] == "OUTPUT":
                continue
            connections.append((copy, input_pin, map_net(input_net)[1]))
        return mapped[net]

    # New cones
    rewired = []
    for inst, pin in changed:
        source = map_net(new_ends[(inst, pin)])[1]
        if inst == "port":
            raise SystemExit(f"output port {pin} has a new cone; the patch does not drive ports")
        target = routed_registers.get(inst, inst)
        old_net = routed_net(target, pin)
        rewired.append((target, pin, old_net, source))

    # Dead gates
    loads = {net: list(sinks) for net, sinks in routed.loads.items()}
    for target, pin, old_net, source in rewired:
        loads[old_net].remove((target, pin))
    removed = []
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        if name == "port" or routed.kind(name) not in ("gate", "tie") or name in removed:
            continue
        cell = routed.cells[name][0]
        outputs = [n for p, n in routed.pins[name].items() if lef_pins[cell][p] == "OUTPUT"]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        for input_pin, input_net in routed.pins[name].items():
            if lef_pins[cell][input_pin] != "OUTPUT":
                loads[input_net].remove((name, input_pin))
                queue.append(input_net)
    dead_nets = sorted({net for name in removed for net in routed.pins[name].values()
                        if not loads.get(net) and net not in routed.ports
                        and (net not in routed.driver or routed.driver[net][0] in removed)})
    touched = ({net for _, _, net in connections} | {old_net for _, _, old_net, _ in rewired}) - set(dead_nets)

    # Database edits
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_patch.py from {args.new}; do not edit\n")
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        tcl.write("proc patch_net {name} {\n  set net [$::block findNet $name]\n"
                  "  if {$net eq \"NULL\"} {\n    error \"no net $name\"\n  }\n  return $net\n}\n\n")
        tcl.write("proc patch_pin {inst pin} {\n  set found [$::block findInst $inst]\n"
                  "  if {$found eq \"NULL\" || [$found findITerm $pin] eq \"NULL\"} {\n"
                  "    error \"no pin $inst/$pin\"\n  }\n  return [$found findITerm $pin]\n}\n\n")
        tcl.write("# Nets\n")
        for net in new_nets:
            tcl.write(f"odb::dbNet_create $block {{{net}}}\n")
        tcl.write("\n# Cells\n")
        for name, cell, _ in new_cells:
            tcl.write(f"odb::dbInst_create $block [$db findMaster {cell}] {{{name}}}\n")
        tcl.write("\n# Connections\n")
        for name, pin, net in connections:
            tcl.write(f"[patch_pin {{{name}}} {pin}] connect [patch_net {{{net}}}]\n")
        tcl.write("\n# Changed endpoints\n")
        for target, pin, old_net, source in rewired:
            tcl.write(f"[patch_pin {{{target}}} {pin}] disconnect\n"
                      f"[patch_pin {{{target}}} {pin}] connect [patch_net {{{source}}}]\n")
        tcl.write("\n# Dead gates\n")
        for name in removed:
            tcl.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
        for net in dead_nets:
            tcl.write(f"odb::dbNet_destroy [patch_net {{{net}}}]\n")
        tcl.write("\n# Nets to route again\nset patch_nets {\n")
        for net in sorted(touched):
            tcl.write(f"  {{{net}}}\n")
        tcl.write("}\n")

    with open(args.table, "w") as table:
        table.write("change\tinstance\tdetail\n")
        for inst, pin in changed:
            table.write(f"endpoint\t{routed_registers.get(inst, inst)}/{pin}\tnew cone\n")
        for name, cell, source in new_cells:
            table.write(f"added\t{name}\t{cell} from {source}\n")
        for name in removed:
            table.write(f"removed\t{name}\t{routed.cells[name][0]}\n")
        for name in sorted(reused):
            table.write(f"reused\t{name}\t{routed.cells[name][0]}\n")
        for inst, pin in restructured:
            if (inst, pin) not in changed:
                table.write(f"kept\t{routed_registers.get(inst, inst)}/{pin}\trestructured by synthesis\n")
    write_patched(args.routed, args.verilog, new_cells, new_nets, connections, rewired)
    print(f"endpoints {len(changed)} of {len(restructured)} restructured, cells copied {len(new_cells)}, "
          f"reused {len(reused)}, removed {len(removed)}")


if __name__ == "__main__":
    main()
