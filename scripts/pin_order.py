#!/usr/bin/env python3
# ==============================================================================
# pin_order.py  Placed pin order of the block, by edge
# ==============================================================================
"""Run as: openroad -no_splash -exit -python scripts/pin_order.py
--odb FINAL.odb --out PINS.txt [--lef BLOCK.lef]
"""

import argparse
import pathlib
import re
import sys

import odb

EDGES = ("west", "north", "east", "south")

errors = []


def load(path):
    if not pathlib.Path(path).is_file():
        raise FileNotFoundError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------------------

def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return None


def pins_by_edge(block):
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    pins = {edge: [] for edge in EDGES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            errors.append(f"{bterm.getName()} is not placed")
            continue
        edge = edge_of(boxes[0], die)
        if edge is None:
            errors.append(f"{bterm.getName()} lies on no edge of the die")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2 / scale
        y = (box.yMin() + box.yMax()) / 2 / scale
        pins[edge].append((bterm.getName(), box.getTechLayer().getName(), x, y))
    return pins


# Along each edge from its south or west end
def write_order(block, pins, path):
    with open(path, "w") as handle:
        handle.write(f"# {block.getName()} pin order, pin centres in um\n")
        handle.write(f"{'edge':<6} {'order':>5}  {'pin':<20} {'layer':<5} {'x':>9} {'y':>9}\n")
        for edge in EDGES:
            along = 3 if edge in ("west", "east") else 2
            ordered = sorted(pins[edge], key=lambda pin: pin[along])
            for order, (name, layer, x, y) in enumerate(ordered, 1):
                handle.write(f"{edge:<6} {order:>5}  {name:<20} {layer:<5} {x:>9.3f} {y:>9.3f}\n")
    counts = ", ".join(f"{edge} {len(pins[edge])}" for edge in EDGES)
    total = sum(len(pins[edge]) for edge in EDGES)
    print(f"pin_order.py: {total} signal pins ({counts}) in {path}")


# ------------------------------------------------------------------------------
# Abstract against the database
# ------------------------------------------------------------------------------

def check_abstract(block, path):
    text = pathlib.Path(path).read_text()
    in_lef = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE))
    in_block = {bterm.getName() for bterm in block.getBTerms()}
    for name in sorted(in_block - in_lef):
        errors.append(f"{name} is missing from {path}")
    for name in sorted(in_lef - in_block):
        errors.append(f"{name} in {path} is no terminal of the block")
    print(f"pin_order.py: {len(in_lef)} pins in {path}, {len(in_block)} block terminals")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef")
    arguments = parser.parse_args()

    block = load(arguments.odb)
    write_order(block, pins_by_edge(block), arguments.out)
    if arguments.lef:
        check_abstract(block, arguments.lef)

    for error in errors:
        print(f"pin_order.py: {error}")
    if errors:
        sys.exit(1)


main()
