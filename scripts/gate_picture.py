# ----------------------------------------------------------------------------
# gate_picture.py  Clock gates and their sinks, as PNG
# ----------------------------------------------------------------------------

import pya

# ============================================================================
# Groups
# ============================================================================

stall_colors  = ["#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd"]
sram_color    = "#e6007e"
other_color   = "#808080"
macro_color   = "#4a5560"
outline_color = "#000000"

def color_of(group):
    if group.startswith("stall_"):
        return stall_colors[int(group[6:]) % len(stall_colors)]
    return sram_color if group == "sram" else other_color

def label_of(group, gates, sinks):
    if group.startswith("stall_"):
        return "u_stall gate %s\n%d gates, %d flops" % (group[6:], gates, sinks)
    if group == "sram":
        return "SRAM gates\n%d gates, %d pins" % (gates, sinks)
    return "other gates\n%d gates, %d sinks" % (gates, sinks)

# ============================================================================
# Line list
# ============================================================================

die = core = None
macros, gates, wires, groups = [], [], [], []
with open(lines) as records:
    for record in records:
        field = record.split()
        if field[0] == "die":
            die = [float(value) for value in field[1:]]
        elif field[0] == "core":
            core = [float(value) for value in field[1:]]
        elif field[0] == "macro":
            macros.append((field[1], [float(value) for value in field[2:]]))
        elif field[0] == "gate":
            gates.append((field[1], float(field[2]), float(field[3])))
        elif field[0] == "line":
            wires.append((field[1], [float(value) for value in field[2:]]))
        elif field[0] == "group":
            groups.append((field[1], int(field[2]), int(field[3]), field[4], field[5]))
        else:
            raise ValueError("unparsed line in %s: %s" % (lines, record.strip()))

# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_gates")
font = pya.TextGenerator.default_generator()
paint = []

def layer(color, frame=None, width=1):
    index = layout.layer(len(paint), 0)
    paint.append((index, color, frame or color, width))
    return top.shapes(index)

def text(shapes, string, x, y, height, upright=False):
    region = pya.Region()
    for row, part in enumerate(string.split("\n")):
        glyphs = font.text(part, layout.dbu, height / 0.7)
        region += glyphs.moved(0, -round(row * 1.6 * height / layout.dbu))
    turn = pya.ICplxTrans(1.0, 90 if upright else 0, False, round(x / layout.dbu), round(y / layout.dbu))
    shapes.insert(region.transformed(turn))

def dot(shapes, x, y, radius):
    shapes.insert(pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 16))

# Layers, bottom to top. The SRAM group goes last, as its few lines
# would otherwise vanish under the stall gates' thousands.
names       = [group for group, _, _, _, _ in groups]
macro_layer = layer(macro_color)
label_layer = layer("#ffffff")
core_layer  = layer(None, "#808080")
die_layer   = layer(None, outline_color, width=2)
wire_layers = {group: layer(None, color_of(group), width=3 if group == "sram" else 1) for group in names}
dot_layers  = {group: layer(color_of(group), outline_color) for group in names}
legend_layer = layer(outline_color)

for name, box in macros:
    macro_layer.insert(pya.DBox(*box))
    height = min(3.0, (box[3] - box[1] - 5) / (len(name) * 0.6 / 0.7))
    text(label_layer, name, (box[0] + box[2] + height) / 2, box[1] + 2.5, height, upright=True)
core_layer.insert(pya.DBox(*core))
die_layer.insert(pya.DBox(*die))

for group, points in wires:
    wire_layers[group].insert(pya.DEdge(*points))

# The SRAM gates are few, so their dots are larger and each line also
# ends in a square on the macro's clock pin.
for group, x, y in gates:
    dot(dot_layers[group], x, y, 1.6 if group == "sram" else 0.8)
for group, points in wires:
    if group == "sram":
        x, y = points[2], points[3]
        dot_layers[group].insert(pya.DBox(x - 0.9, y - 0.9, x + 0.9, y + 0.9))

# ============================================================================
# Legend
# ============================================================================

x = die[2] + 8
y = die[3] - 6
text(legend_layer, "Clock gates and\ntheir sinks", x, y - 3.5, 3.5)
y -= 18
swatch = 5.0
for group, count, sinks, _, _ in groups:
    dot(dot_layers[group], x + swatch / 2, y - swatch / 2, swatch / 2)
    text(legend_layer, label_of(group, count, sinks), x + swatch + 2.5, y - swatch + 0.8, 3.0)
    y -= 16
macro_layer.insert(pya.DBox(x, y - swatch, x + swatch, y))
text(legend_layer, "SRAM macro", x + swatch + 2.5, y - swatch + 0.8, 3.0)

y -= 14
note = "A line runs from\neach gate to every\nclock pin below it,\nthrough the tree's\nbuffers. Dot: gate."
if "sram" in [group for group, count, _, _, _ in groups if count]:
    note += "\nSquare: SRAM clock\npin."
else:
    note += "\n\nNo SRAM gates: the\nmacro clock pins\nhang on buffers."
text(legend_layer, note, x, y, 2.6)

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, color, frame, width in paint:
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    if color:
        node.fill_color = int(color[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if color else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)

# 4.5 pixels a micron: the die is then about 1200 pixels tall
margin = 3
area = pya.DBox(die[0] - margin, die[1] - margin, die[2] + 78, die[3] + margin)
scale = 4.5
view.save_image_with_options(png, round(area.width() * scale), round(area.height() * scale), 0, 2, 0, area, False)
print("gate_picture: %s" % png)
