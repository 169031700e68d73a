"""Hold a level's layout and flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python (openroad -python -exit check_floorplan.py, with
the arguments in CHECK_ARGS). It reads the level's DEF with the kit's LEFs (and
the tile's LEF at the top), reads the flow's config.mk, and prints one line
per target, then 'N passed, N failed'. Any target that cannot be judged fails.
"""

import os
import re
import shlex
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def load(def_path, extra_lefs):
    database = odb.dbDatabase.create()
    for name in KIT_LEFS:
        odb.read_lef(database, os.path.join(PLATFORM, name))
    for path in extra_lefs:
        odb.read_lef(database, path)
    odb.read_def(database.getTech(), def_path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get), (x, y), box.getTechLayer().getName()


def check_pins(block, west, east, pairs):
    wrong = []
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, place, layer = pin_side(block, bterm)
        places[name] = (place, layer)
        base = name.split("[")[0]
        wanted = "west" if any(re.fullmatch(pattern, base) for pattern in west) else \
            "east" if any(re.fullmatch(pattern, base) for pattern in east) else "south"
        if side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
    record("pin sides", not wrong and bool(places), f"{len(places)} pins; " + ("; ".join(wrong[:5]) or "all on their edges"))
    if pairs:
        unequal = []
        for name, (place, layer) in places.items():
            if not name.startswith("in_"):
                continue
            partner = places.get("out_" + name[3:])
            if partner is None or partner[0][1] != place[1] or partner[1] != layer:
                unequal.append(name)
        record("in/out pin heights", not unequal, f"{len(unequal)} in_* pins without an out_* pin at the same height and layer"
               + (f" ({', '.join(unequal[:4])})" if unequal else ""))


def check_layers(block, config, highest, def_path):
    setting = config.get("MAX_ROUTING_LAYER")
    record("routing layer setting", setting == highest, f"MAX_ROUTING_LAYER = {setting}, wanted {highest}")
    limit = LAYER_ORDER.index(highest)
    above = set()
    # Signal wires, read from the DEF's NETS section
    text = open(def_path).read()
    start = re.search(r"^NETS \d+", text, re.M)
    if start is None:
        record("signal layers", False, "the DEF has no NETS section")
        return
    section = text[start.end():text.index("END NETS", start.end())]
    for net in section.split(";"):
        name = re.match(r"\s*-\s*(\S+)", net)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", net):
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                above.add(name[1] if name else "?")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > limit:
                    above.add(bterm.getName())
    record("signal layers", not above, f"{len(above)} signal nets or pins above {highest}")


def clock_root(iterm):
    """Follows a clock pin back through buffers, inverters and clock gates to a port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0].getInst()
        inputs = [term for term in instance.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def trace_chains(block, chains):
    """Walks each chain from scan_in[k] through SI and QN pins to scan_out[k]."""
    found = {}
    for index in chains:
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            found[index] = None
            continue
        net = port.getNet()
        flops = []
        ended = False
        for _ in range(200000):
            if any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms()):
                ended = True
                break
            following = [term for term in net.getITerms() if term.getMTerm().getName() == "SI"]
            if not following:
                # Port and repair buffers or inverters on the chain
                passing = [term for term in net.getITerms() if term.isInputSignal() and term.getMTerm().getName() == "A"
                           and term.getInst().findITerm("Y") is not None]
                to_port = [term for term in passing if term.getInst().findITerm("Y").getNet() is not None and any(
                    bterm.getName() == f"scan_out[{index}]" for bterm in term.getInst().findITerm("Y").getNet().getBTerms())]
                if to_port:
                    passing = to_port
                if len(passing) != 1:
                    break
                net = passing[0].getInst().findITerm("Y").getNet()
                if net is None:
                    break
                continue
            if len(following) != 1:
                break
            flop = following[0].getInst()
            flops.append(flop)
            output = flop.findITerm("QN")
            net = output.getNet() if output is not None else None
            if net is None:
                break
        if not ended:
            print(f"note  chain {index} stops after {len(flops)} flops at net {net.getName() if net is not None else None}")
        found[index] = flops if ended else None
    return found


def check_chains(block, core_chains, ring_chain):
    chains = trace_chains(block, core_chains + [ring_chain])
    broken = [index for index, flops in chains.items() if flops is None]
    record("chains traced", not broken, f"{len(chains)} chains from scan_in to scan_out" +
           (f"; broken: {broken}" if broken else ""))
    if broken:
        return
    lengths = [len(chains[index]) for index in core_chains]
    record("core chain balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
    crossing = []
    for index, flops in chains.items():
        wanted = "ring_clk" if index == ring_chain else "clk"
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        if roots != {wanted}:
            crossing.append(f"chain {index} clocked by {sorted(str(root) for root in roots)}")
    record("chain clock domains", not crossing, "; ".join(crossing) or "each chain in one domain")
    scan_flops = sum(len(flops) for flops in chains.values())
    all_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
    record("every flop on a chain", scan_flops == len(all_flops), f"{scan_flops} on chains of {len(all_flops)} flops")
    bad_ends = [f"chain {index} ends on {flops[-1].getName()}" for index, flops in chains.items()
                if flops and re.search(r"stage1(\b|$)", flops[-1].getName())]
    record("chain ends", not bad_ends, "; ".join(bad_ends) or "no chain ends on a synchronizer's first stage")


def check_utilization(arguments):
    """The starting utilization measured on the floorplan's DEF: the area of
    every cell but taps over the rows' area, with the flops already swapped
    for their scan twins there."""
    low, high = (float(value) for value in arguments[arguments.index("--utilization") + 1].split(":"))
    words = [word for word in arguments if word.startswith("--floorplan-def=")]
    if not words or not os.path.exists(words[0].split("=", 1)[1]):
        record("starting utilization", False, "no floorplan DEF given (--floorplan-def=PATH) or it is missing")
        return
    _, block = load(words[0].split("=", 1)[1], [])
    cell_area = 0
    kinds = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.getName().startswith("TAPCELL"):
            kinds.add(master.getType())
            continue
        cell_area += master.getWidth() * master.getHeight()
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        row_area += box.dx() * box.dy()
    if not row_area or not cell_area:
        record("starting utilization", False, "no rows or no cells in the floorplan DEF")
        return
    share = 100.0 * cell_area / row_area
    record("starting utilization", low <= share <= high,
           f"{share:.2f}% of the rows at the floorplan ({microns(block, microns(block, cell_area)):.1f} um2 of cells, taps left out), "
           f"target {low:g}% to {high:g}%")


def check_tile(block, config, arguments):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    record("tile outline", 3.5 <= height / width <= 4.5, f"{width:.2f} x {height:.2f} um, height/width {height / width:.2f}")
    if "--utilization" in arguments:
        check_utilization(arguments)
    else:
        record("utilization setting", config.get("CORE_UTILIZATION") == "62", f"CORE_UTILIZATION = {config.get('CORE_UTILIZATION')}")
    check_pins(block, [r"in_\w+"], [r"out_\w+"], pairs=True)
    if "--routed" in arguments:
        check_layers(block, config, "M6", arguments[1])
    if "--chains" in arguments:
        check_chains(block, list(range(8)), 8)


def check_top(block, config, arguments):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    record("die aspect", 1.98 <= width / height <= 2.02, f"{width:.2f} x {height:.2f} um, width/height {width / height:.3f}")
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "parse_stage"),
                   key=lambda inst: inst.getBBox().xMin())
    record("tile count", len(tiles) == 8, f"{len(tiles)} parse_stage instances")
    orientations = {inst.getOrient() for inst in tiles}
    record("tile orientation", orientations == {"R0"}, f"orientations {sorted(orientations)}")
    rows = {inst.getBBox().yMin() for inst in tiles}
    # Data-flow order: each tile's in_valid is driven by its predecessor's out_valid
    predecessor = {}
    for inst in tiles:
        term = inst.findITerm("in_valid")
        net = term.getNet() if term is not None else None
        drivers = [other.getInst() for other in (net.getITerms() if net is not None else [])
                   if other.getMTerm().getName() == "out_valid" and other.getInst().getMaster().getName() == "parse_stage"]
        predecessor[inst.getName()] = drivers[0].getName() if drivers else None
    follows = all(predecessor[right.getName()] == left.getName() for left, right in zip(tiles, tiles[1:]))
    follows = follows and predecessor[tiles[0].getName()] is None if tiles else False
    record("tiles in data-flow order", len(rows) == 1 and follows,
           f"{len(rows)} row(s), west to east {[inst.getName() for inst in tiles]}")
    gaps = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(tiles, tiles[1:])]
    record("channel widths", bool(gaps) and all(0 <= gap <= 12 for gap in gaps), f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    intruders = []
    for left, right in zip(tiles, tiles[1:]):
        x0, x1 = left.getBBox().xMax(), right.getBBox().xMin()
        y0, y1 = left.getBBox().yMin(), left.getBBox().yMax()
        for inst in block.getInsts():
            if inst.isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP",) or not inst.isPlaced():
                continue
            box = inst.getBBox()
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
    record("channels free of cells", not intruders, f"{len(intruders)} cells in channels" + (f" ({intruders[:3]})" if intruders else ""))
    check_pins(block, [r"win_\w+", r"res_\w+", "clk"], [], pairs=False)
    if "--routed" in arguments:
        check_layers(block, config, "M7", arguments[1])
    if "--chains" in arguments:
        check_chains(block, [72, 73, 74, 75], 76)


def main():
    arguments = shlex.split(os.environ.get("CHECK_ARGS", "")) or sys.argv[1:]
    if len(arguments) < 3:
        print("usage: CHECK_ARGS='LEVEL DEF CONFIG [--lef TILE.lef] [--routed] [--chains] [--utilization LOW:HIGH --floorplan-def=DEF]'")
        sys.exit(2)
    level, def_path, config_path = arguments[:3]
    extra = [arguments[index + 1] for index, word in enumerate(arguments) if word == "--lef"]
    for path in [def_path, config_path, *extra]:
        if not os.path.exists(path):
            record("inputs", False, f"{path} is missing")
            break
    else:
        config = read_config(config_path)
        _, block = load(def_path, extra)
        if level == "parse_stage":
            check_tile(block, config, arguments)
        elif level == "parser":
            check_top(block, config, arguments)
        else:
            record("level", False, f"unknown level {level}")
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
