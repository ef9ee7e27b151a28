#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Pins, corners and sums of hand-off views
# ==============================================================================
"""Run as: klayout -b -r scripts/check_views.py -rd views=FOLDER
[-rd traces="COMPARISON ..."]
"""

import hashlib
import pathlib
import re
import sys

import pya

BLOCK = "dfu"
# The constraints of each mode and corner are checked by check_view_timing.py
VIEWS = ("dfu.gds", "dfu.lef", "dfu.v", "dfu_slow.lib", "dfu_fast.lib", "dfu_slow.spef",
         "dfu_fast.spef", "dfu_pins.txt")
CORNERS = {"slow": 0.63, "fast": 0.77}

# Pin and label datatypes of the kit's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE   = 251
LABEL_DATATYPE = 2
OUTLINE        = (235, 0)

failures = []


def report(item, problems, detail):
    if problems:
        failures.append(item)
        print(f"FAIL {item}: {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
    else:
        print(f"PASS {item}: {detail}")


def read_text(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} not found")
    return path.read_text(errors="replace")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_abstract(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2), re.MULTILINE)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
            "shapes": shapes,
        }
    outline = (float(size.group(1)), float(size.group(2))) if size else None
    return macro.group(1), outline, pins


def read_pin_order(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "edge":
            continue
        if len(words) != 6:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        edge, order, name, layer, x, y = words
        rows.append((edge, int(order), name, layer, float(x), float(y)))
    return rows


def bits(name, width_text):
    if not width_text:
        return [name]
    high, low = (int(value) for value in width_text.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist_ports(path):
    text = read_text(path)
    module = re.search(rf"^module\s+{BLOCK}\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise ValueError(f"{path}: no module {BLOCK}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+:\d+)\])?\s*([^;]+);",
                                               module.group(1), re.MULTILINE):
        for name in names.replace(",", " ").split():
            for bit in bits(name.lstrip("\\"), width):
                ports[bit] = direction
    return ports


def read_liberty(path):
    text = read_text(path)
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.MULTILINE)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)
    pins = dict(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.MULTILINE))
    return {
        "library": library.group(1) if library else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "cells": cells,
        "pins": pins,
    }


def read_parasitics_ports(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} not found")
    design = None
    names = {}
    ports = {}
    nets = 0
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] == "*D_NET":
                nets += 1
                section = None
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
            elif re.fullmatch(r"\*[A-Z_]+", words[0]):
                section = None
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0])
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    return design, ports, nets


# ------------------------------------------------------------------------------
# Files and sums
# ------------------------------------------------------------------------------

def check_files(folder, comparisons):
    names = list(VIEWS) + [f"dfu_traces_{comparison}.txt" for comparison in comparisons]
    problems = [f"{name} is missing" for name in names if not (folder / name).is_file()]
    report("views", problems, f"{len(VIEWS)} views and {len(comparisons)} trace comparisons")


def check_sums(folder):
    problems = []
    listed = {}
    for number, line in enumerate(read_text(folder / "SHA256SUMS").splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not match:
            problems.append(f"SHA256SUMS:{number}: unparsed line '{line}'")
            continue
        listed[match.group(2)] = match.group(1)
    present = {path.name for path in folder.iterdir() if path.is_file() and path.name != "SHA256SUMS"}
    for name in sorted(present - set(listed)):
        problems.append(f"{name} is not listed")
    for name in sorted(set(listed) - present):
        problems.append(f"{name} is listed but missing")
    for name in sorted(set(listed) & present):
        digest = hashlib.sha256()
        with open(folder / name, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() != listed[name]:
            problems.append(f"{name} does not match its sum")
    report("sums", problems, f"{len(listed)} files match SHA256SUMS")


# ------------------------------------------------------------------------------
# Abstract against layout
# ------------------------------------------------------------------------------

def check_layout(folder, macro, outline, pins):
    layout = pya.Layout()
    layout.read(str(folder / "dfu.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [macro]:
        problems.append(f"top cells {tops}, abstract {macro}")
        report("abstract and layout", problems, "")
        return
    top = layout.top_cell()
    scale = 1 / layout.dbu

    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return [] if index is None else list(top.shapes(index).each())

    die = [shape.bbox() for shape in shapes(*OUTLINE) if not shape.is_text()]
    if not outline or len(die) != 1:
        problems.append(f"outline: {len(die)} boxes in the layout, SIZE {outline} in the abstract")
    elif die[0] != pya.Box(0, 0, *(round(value * scale) for value in outline)):
        problems.append(f"outline {die[0]} in dbu, abstract SIZE {outline[0]:g} BY {outline[1]:g}")

    boxes = {}
    labels = {}
    for layer, number in METALS.items():
        boxes[layer] = {shape.bbox() for shape in shapes(number, PIN_DATATYPE) if not shape.is_text()}
        labels[layer] = [(shape.text.string, shape.text.x, shape.text.y)
                         for shape in shapes(number, LABEL_DATATYPE) if shape.is_text()]

    used = {layer: set() for layer in METALS}
    for name, pin in pins.items():
        rects = []
        for layer, rect in pin["shapes"]:
            if layer not in METALS:
                problems.append(f"{name}: abstract layer {layer} has no pin layer in the layout")
                continue
            box = pya.Box(*(round(value * scale) for value in rect))
            rects.append((layer, box))
            if box in boxes[layer]:
                used[layer].add(box)
            else:
                problems.append(f"{name}: no {layer} pin shape at {rect} in the layout")
        named = [(layer, x, y) for layer in METALS for text, x, y in labels[layer] if text == name]
        if not named:
            problems.append(f"{name}: no label in the layout")
        for layer, x, y in named:
            if not any(layer == rect_layer and box.contains(pya.Point(x, y)) for rect_layer, box in rects):
                problems.append(f"{name}: {layer} label at ({x / scale:.3f}, {y / scale:.3f}) off its abstract shapes")

    for layer in METALS:
        for box in sorted(boxes[layer] - used[layer], key=lambda box: (box.left, box.bottom)):
            problems.append(f"{layer} pin shape {box} in dbu is in no abstract pin")
        for text, x, y in labels[layer]:
            if text not in pins:
                problems.append(f"{layer} label {text} names no abstract pin")

    shape_count = sum(len(pin["shapes"]) for pin in pins.values())
    report("abstract and layout", problems, f"outline, {len(pins)} pins, {shape_count} shapes and their labels agree")


# ------------------------------------------------------------------------------
# Abstract against pin order
# ------------------------------------------------------------------------------

def check_pin_order(folder, pins):
    rows = read_pin_order(folder / "dfu_pins.txt")
    signals = {name for name, pin in pins.items() if not pin["supply"]}
    listed = [row[2] for row in rows]
    problems = [f"{name} appears {listed.count(name)} times" for name in sorted(set(listed)) if listed.count(name) > 1]
    problems += [f"{name} is missing from the pin order" for name in sorted(signals - set(listed))]
    problems += [f"{name} in the pin order is no abstract signal pin" for name in sorted(set(listed) - signals)]

    previous = {}
    for edge, order, name, layer, x, y in rows:
        along = y if edge in ("west", "east") else x
        last_order, last_along = previous.get(edge, (0, None))
        if order != last_order + 1 or (last_along is not None and along <= last_along):
            problems.append(f"{name}: {edge} order {order} out of sequence")
        previous[edge] = (order, along)
        if name not in signals:
            continue
        shapes = pins[name]["shapes"]
        if len(shapes) != 1:
            problems.append(f"{name}: {len(shapes)} abstract shapes, 1 expected")
            continue
        pin_layer, (left, bottom, right, top) = shapes[0]
        centre = ((left + right) / 2, (bottom + top) / 2)
        if layer != pin_layer:
            problems.append(f"{name}: layer {layer} in the pin order, {pin_layer} in the abstract")
        if abs(centre[0] - x) > 0.0005 or abs(centre[1] - y) > 0.0005:
            problems.append(f"{name}: centre ({x:.3f}, {y:.3f}) in the pin order, "
                            f"({centre[0]:.3f}, {centre[1]:.3f}) in the abstract")
    report("abstract and pin order", problems, f"{len(rows)} pins agree in name, layer and centre")


# ------------------------------------------------------------------------------
# Netlist, timing models and parasitics against the abstract
# ------------------------------------------------------------------------------

def compare_ports(problems, view, ports, pins):
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{view}: {name} is missing")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{view}: {name} is no abstract pin")
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name]:
            problems.append(f"{view}: {name} is {ports[name]}, {pins[name]} in the abstract")


def check_ports(folder, pins):
    signals = {name: pin["direction"] for name, pin in pins.items() if not pin["supply"]}
    problems = []

    compare_ports(problems, "dfu.v", read_netlist_ports(folder / "dfu.v"), signals)

    for corner, voltage in CORNERS.items():
        view = f"dfu_{corner}.lib"
        model = read_liberty(folder / view)
        if model["library"] != f"{BLOCK}_{corner}":
            problems.append(f"{view}: library {model['library']}, {BLOCK}_{corner} expected")
        if model["cells"] != [BLOCK]:
            problems.append(f"{view}: cells {model['cells']}, [{BLOCK}] expected")
        if model["voltage"] != voltage:
            problems.append(f"{view}: nominal voltage {model['voltage']}, {voltage} expected")
        compare_ports(problems, view, {name: direction for name, direction in model["pins"].items()
                                       if name in signals or name not in pins}, signals)

        view = f"dfu_{corner}.spef"
        design, ports, nets = read_parasitics_ports(folder / view)
        if design != BLOCK:
            problems.append(f"{view}: design {design}, {BLOCK} expected")
        if nets == 0:
            problems.append(f"{view}: no nets")
        compare_ports(problems, view, ports, signals)

    report("ports", problems, f"netlist, timing models and parasitics carry the {len(signals)} signal pins")


def main():
    folder = pathlib.Path(globals().get("views", ""))
    comparisons = globals().get("traces", "").split()
    try:
        check_files(folder, comparisons)
        check_sums(folder)
        macro, outline, pins = read_abstract(folder / "dfu.lef")
        check_layout(folder, macro, outline, pins)
        check_pin_order(folder, pins)
        check_ports(folder, pins)
    except (OSError, ValueError) as error:
        print(f"check_views: FAIL ({error})")
        sys.exit(1)

    if failures:
        print(f"check_views: FAIL ({len(failures)} checks failed)")
        sys.exit(1)
    print("check_views: PASS")


main()
