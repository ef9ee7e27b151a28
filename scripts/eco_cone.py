#!/usr/bin/env python3
# ==============================================================================
# eco_cone.py  Fan-in cone of a kept net, as Tcl for the ECO
# ==============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG")
TIE_PREFIXES = ("TIEHI", "TIELO")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (instance_name(match.group(2)), match.group(1), {})
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = net_name(match.group(2))
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

def cone(cells, root):
    drivers = drivers_of(cells)
    if root not in drivers:
        sys.exit(f"eco_cone.py: no cell drives {root}")

    inside = []
    inputs = {}
    seen = set()
    pending = [root]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
                sys.exit(f"eco_cone.py: constant {net} in the cone, expected a tie cell")
            sys.exit(f"eco_cone.py: {net} has no driving cell (a port in the cone is not handled)")
        name, pin = drivers[net]
        master = cells[name][0]
        if master.startswith(REGISTER_PREFIXES):
            if re.fullmatch(r"_\d+_", name):
                sys.exit(f"eco_cone.py: register {name} at the cone's edge has no RTL name")
            inputs[net] = (name, pin)
            continue
        if name not in inside:
            inside.append(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                pending.append(input_net)
    return inside, inputs


# ------------------------------------------------------------------------------
# Tcl
# ------------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def database_name(text):
    return text.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, cells, inside, inputs, root, prefix):
    local = {}
    for net in sorted({net for name in inside for net in cells[name][1].values()}):
        if net == root or net in inputs:
            continue
        local[net] = f"{prefix}net_{len(local)}"

    with open(path, "w") as tcl:
        tcl.write(f"# Written by scripts/eco_cone.py from the fan-in cone of {root}\n\n")
        tcl.write(f"set eco_cone_root {tcl_word(root)}\n\n")
        tcl.write("set eco_cone_inputs {\n")
        for net, (register, pin) in sorted(inputs.items()):
            tcl.write(f"  {tcl_word(net)} {{{tcl_word(database_name(register))} {pin}}}\n")
        tcl.write("}\n\n")
        tcl.write("set eco_cone_nets {\n")
        for net, new_name in local.items():
            tcl.write(f"  {tcl_word(net)} {new_name}\n")
        tcl.write("}\n\n")
        tcl.write("set eco_cone_cells {\n")
        for index, name in enumerate(inside):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{prefix}cell_{index} {master} {{{connections}}}}}\n")
        tcl.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="fan-in cone of a net, as Tcl lists")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--prefix", default="eco_rounding_")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    inside, inputs = cone(cells, arguments.net)
    write_tcl(arguments.tcl, cells, inside, inputs, arguments.net, arguments.prefix)
    print(f"eco_cone.py: {len(inside)} cells from {len(inputs)} register outputs to {arguments.net}")
    for net, (register, pin) in sorted(inputs.items()):
        print(f"  {register}/{pin}")
    for name in inside:
        print(f"  {cells[name][0]} {name}")


if __name__ == "__main__":
    main()
