# ==============================================================================
# picture.py  Placement picture coloured by unit
# ==============================================================================
"""Run as: klayout -b -r flow/picture.py -rd placed_def=PLACED.def
-rd image=OUT.png -rd lefs="TECH.lef CELLS.lef ..." [-rd width=800]"""

import re

import pya

# ------------------------------------------------------------------------------
# Units by instance name, first match wins
# ------------------------------------------------------------------------------

UNITS = [
    ("register_file.read_copy", 0x404040),
    ("queue.",                  0xe41a1c),
    ("register_file.",          0xff7f00),
    ("unpack_",                 0xffd92f),
    ("array.",                  0x4daf4a),
    ("normalize.",              0x377eb8),
    ("round.",                  0x984ea3),
    ("pack.",                   0xf781bf),
    ("bus.",                    0x00ced1),
    ("registers.",              0x00ced1),
    ("",                        0xa0a0a0),
]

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

# ------------------------------------------------------------------------------
# Picture layout, one layer a unit
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 1.0 / scale
canvas = picture.create_cell("dfu")
layers = [picture.layer(index, 0) for index in range(len(UNITS))]
outline = picture.layer(100, 0)
canvas.shapes(outline).insert(pya.Box(*die))

for name, master, x, y, orientation in placements:
    if name.startswith(("TAP", "PHY_", "FILLER")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x) + int(cell_width * scale), int(y) + int(cell_height * scale))
    name = name.replace("\\", "")
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            canvas.shapes(layers[index]).insert(box)
            break

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()

for index, (_, color) in enumerate(UNITS):
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", "800"))
view.save_image(image, pixels, int(pixels * (die[3] - die[1]) / (die[2] - die[0])))
