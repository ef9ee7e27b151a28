# ==============================================================================
# congestion_picture.py  Global-route usage picture with legend
# ==============================================================================
"""Run as: klayout -b -r flow/congestion_picture.py -rd congestion_map=MAP.txt
-rd image=OUT.png [-rd width=720]

MAP.txt is written by flow/congestion_map.py.
"""

import pya

# ------------------------------------------------------------------------------
# Colour bins of usage over capacity, upper bound first
# ------------------------------------------------------------------------------

BINS = [
    (0.40, 0x313695, "below 40%"),
    (0.50, 0x4575b4, "40 to 50%"),
    (0.60, 0x74add1, "50 to 60%"),
    (0.70, 0xabd9e9, "60 to 70%"),
    (0.80, 0xfee090, "70 to 80%"),
    (0.90, 0xfdae61, "80 to 90%"),
    (1.00, 0xf46d43, "90 to 100%"),
    (None, 0xa50026, "over 100%"),
]

# ------------------------------------------------------------------------------
# Router figures
# ------------------------------------------------------------------------------

macros = []
gcells = []
layers = []
blocked = []
with open(congestion_map) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "units":
            scale = int(words[1])
        elif words[0] == "die":
            die = [int(value) for value in words[1:]]
        elif words[0] == "macro":
            macros.append([int(value) for value in words[1:]])
        elif words[0] == "layers":
            layers = words[1:]
        elif words[0] == "blocked":
            blocked = words[1:]
        elif words[0] == "gcell":
            box = [int(value) for value in words[1:5]]
            horizontal_capacity, horizontal_usage, vertical_capacity, vertical_usage = map(float, words[5:])
            ratios = [usage / capacity for capacity, usage in
                      ((horizontal_capacity, horizontal_usage), (vertical_capacity, vertical_usage))
                      if capacity > 0]
            gcells.append((box, max(ratios, default=0.0)))

# ------------------------------------------------------------------------------
# Picture layout, one layer a bin
# ------------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = 1.0 / scale
canvas = picture.create_cell("dfu")
bin_layers = [picture.layer(index, 0) for index in range(len(BINS))]
macro_layer = picture.layer(100, 0)
outline_layer = picture.layer(101, 0)
text_layer = picture.layer(102, 0)

counts = [0] * len(BINS)
for box, ratio in gcells:
    index = next(index for index, (bound, _, _) in enumerate(BINS) if bound is None or ratio <= bound)
    counts[index] += 1
    canvas.shapes(bin_layers[index]).insert(pya.Box(*box))

canvas.shapes(outline_layer).insert(pya.Box(*die))
for box in macros:
    canvas.shapes(macro_layer).insert(pya.Box(*box))

# ------------------------------------------------------------------------------
# Legend below the die
# ------------------------------------------------------------------------------

die_width = die[2] - die[0]
row = int(0.055 * (die[3] - die[1]))
swatch = int(0.6 * row)
column_width = die_width // 4
legend_top = die[1] - row
layer_range = f"{layers[0]}-{layers[-1]}" if layers else "no layer"
blocked_range = f"{blocked[0]}-{blocked[-1]}" if blocked else "no layer"

title = [
    f"Global route of dfu, worst of horizontal and vertical usage per gcell over {layer_range}",
    "Usage is the tracks taken by routes, blockages and layer reserve over all tracks,",
    f"so 100% is the overflow limit. Boxes are macros, which block {blocked_range}.",
    "Share of gcells by colour:",
]
for line, text in enumerate(title):
    canvas.shapes(text_layer).insert(pya.Text(text, die[0], legend_top - line * row))

for index, (_, _, label) in enumerate(BINS):
    x = die[0] + (index % 4) * column_width
    y = legend_top - (len(title) + index // 4) * row
    canvas.shapes(bin_layers[index]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    share = 100.0 * counts[index] / max(len(gcells), 1)
    canvas.shapes(text_layer).insert(pya.Text(f"{label}: {share:.1f}%", x + swatch + swatch // 2, y))

bottom = legend_top - (len(title) + (len(BINS) + 3) // 4) * row

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(0.3 * row / scale))
view.set_config("text-font", "0")
view.show_layout(picture, True)
view.clear_layers()

for index, (_, color, _) in enumerate(BINS):
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

for source, pattern in (("100/0", 1), ("101/0", 1), ("102/0", 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = 0xffffff if source == "102/0" else 0x000000
    node.fill_color = node.frame_color
    node.dither_pattern = pattern
    node.width = 2 if source == "101/0" else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(pya.DBox(die[0] / scale - 2, bottom / scale - 2, die[2] / scale + 2, die[3] / scale + 2))
pixels = int(globals().get("width", "720"))
view.save_image(image, pixels, int(pixels * (die[3] - bottom + 4 * scale) / (die_width + 4 * scale)))
