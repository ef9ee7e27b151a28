# ==============================================================================
# congestion_map.py  Global-route usage per gcell, written as text
# ==============================================================================
"""Run as: openroad -python flow/congestion_map.py ROUTED.odb OUT.txt

Global route leaves its last usage and capacity of every gcell and layer in
the database. Usage counts the tracks that the routes take and the tracks
lost to blockages and layer adjustments, so a gcell overflows where usage
exceeds capacity.
"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"{sys.argv[1]} holds no global-route gcell grid")

die = block.getDieArea()
columns = list(grid.getGridX()) + [die.xMax()]
rows = list(grid.getGridY()) + [die.yMax()]

# ------------------------------------------------------------------------------
# Routing layers by direction
# ------------------------------------------------------------------------------

layers = {"HORIZONTAL": [], "VERTICAL": []}
for layer in block.getTech().getLayers():
    if layer.getRoutingLevel() > 0 and layer.getDirection() in layers:
        layers[layer.getDirection()].append(layer)

# ------------------------------------------------------------------------------
# Outline, macros and gcells
# ------------------------------------------------------------------------------

with open(sys.argv[2], "w") as out:
    out.write(f"units {block.getDefUnits()}\n")
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    blocked_layers = set()
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            box = instance.getBBox()
            out.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
            for obstruction in instance.getMaster().getObstructions():
                if obstruction.getTechLayer() is not None:
                    blocked_layers.add(obstruction.getTechLayer().getName())
    out.write("blocked " + " ".join(sorted(blocked_layers)) + "\n")

    used_layers = []
    for x in range(len(columns) - 1):
        for y in range(len(rows) - 1):
            figures = []
            for direction in ("HORIZONTAL", "VERTICAL"):
                capacity = usage = 0
                for layer in layers[direction]:
                    layer_capacity = grid.getCapacity(layer, x, y)
                    if layer_capacity > 0 and layer not in used_layers:
                        used_layers.append(layer)
                    capacity += layer_capacity
                    usage += grid.getUsage(layer, x, y)
                figures += [capacity, usage]
            out.write(f"gcell {columns[x]} {rows[y]} {columns[x + 1]} {rows[y + 1]}"
                      f" {figures[0]:g} {figures[1]:g} {figures[2]:g} {figures[3]:g}\n")
    used_layers.sort(key=lambda layer: layer.getRoutingLevel())
    out.write("layers " + " ".join(layer.getName() for layer in used_layers) + "\n")
