#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ==============================================================================
"""Run as: openroad -python scripts/check_floorplan.py --odb PLACED.odb
--synth SYNTH.odb --variables VARIABLES.txt

VARIABLES.txt holds the flow settings as 'NAME: value' lines, as the
Makefile writes them from ORFS.
"""

import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

ASPECT_RATIO          = 1.6
ASPECT_TOLERANCE      = 0.1
START_UTILIZATION     = 0.52
START_TOLERANCE       = 0.01
PLACED_UTILIZATION    = 0.70
MACRO_ROW_WIDTH       = 115.0
CHANNEL_WIDTH         = (8.0, 12.0)
FLUSH_TOLERANCE       = 0.05
CLOCK_PIN_OFFSET      = 0.10
STRAPS_PER_SUPPLY_PIN = 2
CLK_CHAINS            = 7
CHAIN_BALANCE         = 0.02
MIN_ROUTING_LAYER     = "M2"
MAX_ROUTING_LAYER     = "M7"
SUPPLY_PIN_LAYER      = "M7"
MACRO                 = "fakeregfile_64x64"

# Edge and layer of each port, by name; the first match binds
PORT_SIDES = [
    (r"^(iss_|wk_|gnt_|clk$|rst_n$)", "west",  "M4"),
    (r"^(ld_|res_|st_)",              "north", "M5"),
    (r"^h",                           "south", "M5"),
    (r"^scan_",                       "east",  "M4"),
]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

failures = []


def check(condition, item, detail=""):
    if condition:
        print(f"PASS {item}")
    else:
        print(f"FAIL {item}: {detail}")
        failures.append(item)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def read_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.partition(": ")
            values[name.strip()] = value.strip()
    return values


def is_block(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_physical_only(inst):
    name = inst.getMaster().getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


def cell_area(block, scale):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if is_block(inst):
            macros += area
        elif not is_physical_only(inst):
            cells += area
    return cells, macros


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) == 1 and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
        return inputs[0]
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        upstream = single_input(inst)
        if upstream is None:
            return ""
        net = upstream.getNet()
    return ""


def register_behind(net):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        upstream = single_input(inst)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def scan_loads(net):
    """Scan flops whose SI the net reaches through buffers and inverters,
    and whether an output port is reached"""
    flops = []
    ports = [bterm.getName() for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
        elif single_input(inst) is not None:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_flops, more_ports = scan_loads(output.getNet())
                    flops += more_flops
                    ports += more_ports
    return flops, ports


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(block, synth, scale):
    core = block.getCoreArea()
    width = core.dx() / scale
    height = core.dy() / scale
    aspect = width / height
    check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE, "outline: aspect ratio",
          f"{width:.1f} x {height:.1f} um is {aspect:.2f}:1")

    core_area = width * height
    cells, macros = cell_area(synth, scale)
    start = (cells + macros) / core_area
    check(abs(start - START_UTILIZATION) <= START_TOLERANCE,
          "outline: starting utilization",
          f"{cells:.0f} + {macros:.0f} um2 over {core_area:.0f} um2 is {start:.1%}")
    print(f"INFO starting utilization {start:.1%}")

    cells, macros = cell_area(block, scale)
    placed = (cells + macros) / core_area
    check(placed <= PLACED_UTILIZATION, "outline: placed utilization",
          f"{placed:.1%} over {PLACED_UTILIZATION:.0%}")
    print(f"INFO placed utilization {placed:.1%}, cells {cells:.0f} um2, macros {macros:.0f} um2")


def check_macros(block, scale, variables, legalizing):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        found = re.search(r"read_copy\\?\[(\d+)\\?\].*bank_pair\\?\[(\d+)\\?\].*(lower|upper)", inst.getName())
        if not found:
            check(False, "macros: names", f"{inst.getName()} has no copy, bank and half")
            continue
        macros[(int(found.group(1)), int(found.group(2)), found.group(3))] = inst
    check(len(macros) == 16, "macros: sixteen register file macros", f"found {len(macros)}")

    halo_x = float(variables.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(variables.get("MACRO_ROWS_HALO_Y", "0"))
    rows = list(block.getRows())

    for (copy, bank, half), inst in sorted(macros.items()):
        box = inst.getBBox()
        label = f"macro {copy}.{bank}.{half}"

        # Copy A along the north edge, copy B along the south edge
        if copy == 0:
            offset = (core.yMax() - box.yMax()) / scale
        else:
            offset = (box.yMin() - core.yMin()) / scale
        check(abs(offset) <= FLUSH_TOLERANCE, f"{label}: flush with its edge",
              f"{offset:.3f} um away")
        check((box.xMax() - core.xMin()) / scale <= MACRO_ROW_WIDTH, f"{label}: in the west rows",
              f"east edge at {(box.xMax() - core.xMin()) / scale:.1f} um")

        # Pin edge towards the bank's channel, read data towards the core
        pin = inst.findITerm("rdata_out[0]").getBBox()
        pins_west = abs(pin.xMin() - box.xMin()) < abs(pin.xMax() - box.xMax())
        check(pins_west == (half == "upper"), f"{label}: pins face the channel",
              f"pins on the {'west' if pins_west else 'east'} edge, orientation {inst.getOrient()}")
        data_low = abs(pin.yMin() - box.yMin()) < abs(pin.yMax() - box.yMax())
        check(data_low == (copy == 0), f"{label}: read data faces the core",
              f"read data at the {'bottom' if data_low else 'top'}")

        # Keep-out: no row within the halo
        reach_x = int(halo_x * scale) - 1
        reach_y = int(halo_y * scale) - 1
        crossing = [row.getName() for row in rows
                    if row.getBBox().xMin() < box.xMax() + reach_x
                    and row.getBBox().xMax() > box.xMin() - reach_x
                    and row.getBBox().yMin() < box.yMax() + reach_y
                    and row.getBBox().yMax() > box.yMin() - reach_y]
        check(not crossing, f"{label}: keep-out free of rows", f"{len(crossing)} rows cross it")

    for copy in (0, 1):
        for bank in range(4):
            lower = macros.get((copy, bank, "lower"))
            upper = macros.get((copy, bank, "upper"))
            if lower is None or upper is None:
                continue
            channel = (upper.getBBox().xMin() - lower.getBBox().xMax()) / scale
            check(CHANNEL_WIDTH[0] <= channel <= CHANNEL_WIDTH[1],
                  f"bank {copy}.{bank}: channel width", f"{channel:.2f} um")

    # Cells stay out of the macros, once legalized
    if legalizing:
        return
    inside = 0
    for inst in block.getInsts():
        if is_block(inst) or not inst.isPlaced():
            continue
        x, y = center(inst.getBBox())
        for macro in macros.values():
            box = macro.getBBox()
            if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
                inside += 1
    check(inside == 0, "macros: no cell inside a macro", f"{inside} cells")


def check_pins(block, scale):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    row_east = max(inst.getBBox().xMax() for inst in block.getInsts()
                   if inst.getMaster().getName() == MACRO)
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next(((side, layer) for pattern, side, layer in PORT_SIDES
                         if re.search(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no planned edge")
            continue
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(f"{name} is not placed")
            continue
        for box in pins[0].getBoxes():
            if box.xMin() <= die.xMin():
                side = "west"
            elif box.xMax() >= die.xMax():
                side = "east"
            elif box.yMin() <= die.yMin():
                side = "south"
            elif box.yMax() >= die.yMax():
                side = "north"
            else:
                side = "inside"
            layer = box.getTechLayer().getName()
            if (side, layer) != expected:
                wrong.append(f"{name} on {side} {layer}, planned {expected[0]} {expected[1]}")
            if name == "clk" and abs(center(box)[1] - middle) > CLOCK_PIN_OFFSET * die.dy():
                wrong.append(f"clk at {center(box)[1] / scale:.1f} um, away from the middle")
            if name.startswith("res_") and box.xMin() < row_east:
                wrong.append(f"{name} at {box.xMin() / scale:.1f} um, over the macro row")
    check(not wrong, "pins: edges and layers", "; ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else ""))


def check_chains(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not is_block(inst)
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check(not plain, "scan: every flop has a scan twin", f"{len(plain)} plain flops, first {plain[:3]}")

    scan_enable = block.findBTerm("scan_en").getNet()
    domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
    stitched = {}
    lengths = {}
    for chain in range(CLK_CHAINS + 1):
        label = f"scan: chain {chain}"
        expected = "clk" if chain < CLK_CHAINS else "hclk"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        members = []
        end_port = None
        while net is not None:
            following, ports = scan_loads(net)
            if f"scan_out[{chain}]" in ports:
                end_port = f"scan_out[{chain}]"
            if not following:
                break
            if len(following) > 1:
                check(False, f"{label}: one successor", f"{len(following)} flops share a scan input")
                break
            flop = following[0]
            if flop.getName() in stitched:
                check(False, f"{label}: no loop", f"{flop.getName()} seen twice")
                break
            stitched[flop.getName()] = chain
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        lengths[chain] = len(members)
        check(end_port is not None and members, f"{label}: from scan_in to scan_out",
              f"{len(members)} flops, end {'reached' if end_port else 'missing'}")
        other = [flop.getName() for flop in members if domain.get(flop.getName()) != expected]
        check(not other, f"{label}: all on {expected}", f"{len(other)} others, first {other[:2]}")
        enables = [flop.getName() for flop in members
                   if flop.findITerm("SE").getNet() is None
                   or driver_root(flop.findITerm("SE").getNet()).getName() != scan_enable.getName()]
        check(not enables, f"{label}: SE on scan_en", f"{len(enables)} flops, first {enables[:2]}")
        if members:
            last = members[-1]
            source = register_behind(last.findITerm("D").getNet())
            first_stage = source is not None and domain.get(source.getName()) != domain.get(last.getName())
            check(not first_stage, f"{label}: no synchronizer first stage at the end", last.getName())

    missing = [inst.getName() for inst in flops
               if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in stitched]
    check(not missing, "scan: every scan flop on a chain", f"{len(missing)} left, first {missing[:3]}")
    clk_lengths = [lengths[chain] for chain in range(CLK_CHAINS)]
    spread = (max(clk_lengths) - min(clk_lengths)) / max(1, max(clk_lengths))
    check(spread <= CHAIN_BALANCE, "scan: clk chains balanced", f"lengths {clk_lengths}")
    print(f"INFO chain lengths {[lengths[chain] for chain in sorted(lengths)]}")


def driver_root(net):
    """The net that a buffer tree on net hangs from"""
    while net is not None:
        if net.getBTerms():
            return net
        source = driver(net)
        if source is None:
            return net
        upstream = single_input(source.getInst())
        if upstream is None:
            return net
        net = upstream.getNet()
    return net


def check_layers(block, scale, variables):
    check(variables.get("MIN_ROUTING_LAYER") == MIN_ROUTING_LAYER, "layers: lowest routing layer",
          variables.get("MIN_ROUTING_LAYER", "unset"))
    check(variables.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER, "layers: highest routing layer",
          variables.get("MAX_ROUTING_LAYER", "unset"))

    tech = block.getDb().getTech()
    top = tech.findLayer(MAX_ROUTING_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    check(not high, "layers: no supply strap above the top layer", ", ".join(sorted(high)))

    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        check(layers == {SUPPLY_PIN_LAYER}, f"grid: {name} pins on {SUPPLY_PIN_LAYER}",
              ", ".join(sorted(layers)) or "none")

    # Each macro rail is crossed by at least two M5 straps of its supply
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        short = []
        for name in ("VDD", "VSS"):
            straps = []
            for wire in block.findNet(name).getSWires():
                for box in wire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "M5":
                        straps.append(box)
            for layer, rect in inst.findITerm(name).getGeometries():
                crossing = sum(1 for strap in straps
                               if strap.xMin() >= rect.xMin() and strap.xMax() <= rect.xMax()
                               and strap.yMin() <= rect.yMin() and strap.yMax() >= rect.yMax())
                if crossing < STRAPS_PER_SUPPLY_PIN:
                    short.append(f"{name} rail at {rect.yMin() / scale:.2f} um: {crossing}")
        check(not short, f"grid: {inst.getName()} rails crossed by two straps",
              "; ".join(short[:4]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth", required=True, help="synthesized database")
    parser.add_argument("--variables", required=True, help="flow settings")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet")
    arguments = parser.parse_args()

    block = load(arguments.odb)
    synth = load(arguments.synth)
    variables = read_variables(arguments.variables)
    scale = block.getDbUnitsPerMicron()

    check_outline(block, synth, scale)
    check_macros(block, scale, variables, arguments.global_placement)
    check_pins(block, scale)
    check_chains(block)
    check_layers(block, scale, variables)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


main()
