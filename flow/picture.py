# ==============================================================================
# picture.py  Layout picture coloured by unit
# ==============================================================================
"""Run as: klayout -b -r flow/picture.py -rd placed_def=PLACED.def
-rd image=OUT.png -rd lefs="TECH.lef CELLS.lef ..." [-rd width=800]"""

import re
from collections import defaultdict

import pya

# ------------------------------------------------------------------------------
# Units by instance name, first match wins
# ------------------------------------------------------------------------------

UNITS = [
    ("register_file.read_copy", 0x404040, "macros and their ties"),
    ("queue.",                  0xe41a1c, "issue queue"),
    ("register_file.",          0xff7f00, "register file channels"),
    ("unpack_",                 0xffd92f, "unpack"),
    ("array.",                  0x4daf4a, "array"),
    ("normalize.",              0x377eb8, "normalizer"),
    ("round.",                  0x984ea3, "rounder"),
    ("pack.",                   0xf781bf, "repack"),
    ("bus.",                    0x00ced1, "AHB and registers"),
    ("registers.",              0x00ced1, None),
]
UNKNOWN = len(UNITS)
GREY = 0xa0a0a0

# Nets of more pins than this, such as clocks, resets and scan enable, join
# cells of every unit and carry no vote
MAX_NET_PINS = 32

# ------------------------------------------------------------------------------
# Cell sizes and placed components
# ------------------------------------------------------------------------------

sizes = {}
for path in lefs.split():
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

with open(placed_def) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placements = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
placements = [placement for placement in placements
              if not placement[0].startswith(("TAP", "PHY_", "FILLER")) and placement[1] in sizes]

# ------------------------------------------------------------------------------
# Unit by name
# ------------------------------------------------------------------------------

units = {}
for name, *_ in placements:
    plain = name.replace("\\", "")
    units[name] = next((index for index, (prefix, _, _) in enumerate(UNITS) if plain.startswith(prefix)), UNKNOWN)
named = sum(unit != UNKNOWN for unit in units.values())

# ------------------------------------------------------------------------------
# Unit by connection
# ------------------------------------------------------------------------------

# An unnamed cell takes the unit with most votes among its connected cells
# that already have one, each net voting 1/(pins - 1). Cells nearest the named
# ones are settled first. The macros and their tie cells give no vote, so the
# read data logic takes the unit of the cells that use it.
neighbours = defaultdict(list)
start = text.find("\nNETS")
if start >= 0:
    nets = text[start:text.index("\nEND NETS")]
    for statement in nets.split(";"):
        pins = [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
                if instance in units]
        if 2 <= len(pins) <= MAX_NET_PINS:
            weight = 1.0 / (len(pins) - 1)
            for instance in pins:
                neighbours[instance].append((pins, weight))

rounds = 0
while True:
    settled = {}
    for name, unit in units.items():
        if unit != UNKNOWN:
            continue
        votes = defaultdict(float)
        for pins, weight in neighbours[name]:
            for other in pins:
                if other != name and units[other] not in (UNKNOWN, 0):
                    votes[units[other]] += weight
        if votes:
            settled[name] = max(votes, key=votes.get)
    if not settled:
        break
    units.update(settled)
    rounds += 1

counts = [0] * (UNKNOWN + 1)
for unit in units.values():
    counts[unit] += 1
grey_share = 100.0 * counts[UNKNOWN] / len(units)
print(f"cells {len(units)}, named {named}, by connection {len(units) - named - counts[UNKNOWN]} "
      f"in {rounds} rounds, grey {counts[UNKNOWN]} ({grey_share:.1f}%)")

# ------------------------------------------------------------------------------
# Picture layout, one layer a unit
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 1.0 / scale
canvas = picture.create_cell("dfu")
layers = [picture.layer(index, 0) for index in range(UNKNOWN + 1)]
outline = picture.layer(100, 0)
labels = picture.layer(101, 0)
canvas.shapes(outline).insert(pya.Box(*die))

for name, master, x, y, orientation in placements:
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x) + int(cell_width * scale), int(y) + int(cell_height * scale))
    canvas.shapes(layers[units[name]]).insert(box)

# ------------------------------------------------------------------------------
# Legend below the die
# ------------------------------------------------------------------------------

legend = [(index, label, counts[index] + (counts[index + 1] if label == "AHB and registers" else 0))
          for index, (_, _, label) in enumerate(UNITS) if label]
legend.append((UNKNOWN, "no unit", counts[UNKNOWN]))

die_width = die[2] - die[0]
row = int(0.05 * (die[3] - die[1]))
swatch = int(0.6 * row)
column_width = die_width // 3
top = die[1] - row

notes = [
    "Cells by unit, share of cells. Cells without a unit in their name take the",
    "unit that most of their connected cells have, nearest named cells first.",
]
for line, note in enumerate(notes):
    canvas.shapes(labels).insert(pya.Text(note, die[0], top - line * row))

for position, (index, label, count) in enumerate(legend):
    x = die[0] + (position % 3) * column_width
    y = top - (len(notes) + position // 3) * row
    canvas.shapes(layers[index]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    canvas.shapes(labels).insert(pya.Text(f"{label} {100.0 * count / len(units):.1f}%", x + 3 * swatch // 2, y))

bottom = top - (len(notes) + (len(legend) + 2) // 3) * row

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(0.3 * row / scale))
view.show_layout(picture, True)
view.clear_layers()

for index in range(UNKNOWN + 1):
    color = UNITS[index][1] if index < UNKNOWN else GREY
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Text is drawn in the text colour, and the white frame hides its origin mark
for source, color in (("100/0", 0x000000), ("101/0", 0xffffff)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(pya.DBox(die[0] / scale - 2, bottom / scale - 2, die[2] / scale + 2, die[3] / scale + 2))
pixels = int(globals().get("width", "800"))
view.save_image(image, pixels, int(pixels * (die[3] - bottom + 4 * scale) / (die_width + 4 * scale)))
