import math
import re

import pya

BIN = 10.0
SHADES = ["#d5dde9", "#a7b7ce", "#7890b2", "#4d6a93", "#2b4670"]
PAD_COLOUR = "#2e8b57"
MACRO_COLOUR = "#e8a33c"
LABEL_SIZE = 36.0  # um, about 10 px

# LAYERS
DIE, CORE, PAD_RING, PAD, MACRO, LABEL, KEY, SCALE, DENSITY = 1, 2, 3, 4, 20, 21, 30, 31, 10

# BOX LIST
die = core = None
pads, pad_spacers, bonds, macros, cells, owners = [], [], [], [], [], []
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind, coordinates, name = fields[0], [float(value) for value in fields[1:5]], fields[5]
        if kind == "die":
            die = coordinates
        elif kind == "core":
            core = coordinates
        elif kind == "pad":
            pads.append(coordinates)
        elif kind == "pad_spacer":
            pad_spacers.append(coordinates)
        elif kind == "bond":
            bonds.append(coordinates)
        elif kind == "macro":
            macros.append((coordinates, name))
        elif kind == "cell":
            cells.append(coordinates)
            owners.append(name)
if die is None or not pads or not cells:
    raise RuntimeError("%s: no die, pads or cells" % boxes)

# CELL DENSITY
columns = int(math.ceil((die[2] - die[0]) / BIN))
rows = int(math.ceil((die[3] - die[1]) / BIN))
area = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1 in cells:
    for row in range(int((y0 - die[1]) // BIN), int((y1 - die[1]) // BIN) + 1):
        bottom = die[1] + row * BIN
        height = min(y1, bottom + BIN) - max(y0, bottom)
        if height <= 0 or not 0 <= row < rows:
            continue
        for column in range(int((x0 - die[0]) // BIN), int((x1 - die[0]) // BIN) + 1):
            left = die[0] + column * BIN
            width = min(x1, left + BIN) - max(x0, left)
            if width > 0 and 0 <= column < columns:
                area[row][column] += width * height

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floor")


def layer(number):
    return layout.layer(number, 0)


def add_box(number, box):
    top.shapes(layer(number)).insert(pya.DBox(*box))


def add_text(number, text, x, y, size, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)), size, -1)
    label.halign = halign
    label.valign = valign
    top.shapes(layer(number)).insert(label)


def outline(number, box, width):
    x0, y0, x1, y1 = box
    for edge in ([x0, y0, x1, y0 + width], [x0, y1 - width, x1, y1],
                 [x0, y0, x0 + width, y1], [x1 - width, y0, x1, y1]):
        add_box(number, edge)


outline(DIE, die, 6.0)
if core:
    outline(CORE, core, 2.0)
for box in pad_spacers:
    add_box(PAD_RING, box)
for box in pads + bonds:
    add_box(PAD, box)

# UNIT COLOURS
# With units=1 every cell is drawn in the colour of its unit instead of the
# density shades.
UNIT_GROUPS = [
    ("lane 0", ["lane0"], "#1f77b4"),
    ("lane 1", ["lane1"], "#17becf"),
    ("lane 2", ["lane2"], "#2ca02c"),
    ("update, adder tree", ["tap_update", "fir_sum"], "#d62728"),
    ("receive", ["rx_front"], "#9467bd"),
    ("transmit", ["tx_stage"], "#8c564b"),
    ("estimator, delay line", ["delay_estimator", "delay_line"], "#bcbd22"),
    ("other", [], "#7f7f7f"),
]
by_units = globals().get("units", "0") == "1"
UNIT = 40
if by_units:
    group_of = {}
    for index, (label, members, colour) in enumerate(UNIT_GROUPS):
        for member in members:
            group_of[member] = index
    unit_regions = [pya.Region() for _ in UNIT_GROUPS]
    for box, owner in zip(cells, owners):
        unit_regions[group_of.get(owner, len(UNIT_GROUPS) - 1)].insert(pya.DBox(*box).to_itype(layout.dbu))
    for index, region in enumerate(unit_regions):
        top.shapes(layer(UNIT + index)).insert(region.merged())

levels = [pya.Region() for _ in SHADES]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (BIN * BIN)
        if density <= 0.0:
            continue
        level = min(int(density * len(SHADES)), len(SHADES) - 1)
        x = die[0] + column * BIN
        y = die[1] + row * BIN
        levels[level].insert(pya.DBox(x, y, x + BIN, y + BIN).to_itype(layout.dbu))
if not by_units:
    for index, region in enumerate(levels):
        top.shapes(layer(DENSITY + index)).insert(region.merged())


# Labels come from the hierarchy (u_core.g_lane[0].u_lane.u_tap_bank...u_macro is "tap bank 0").
def short_name(instance):
    parts = [part for part in instance.split(".")
             if re.fullmatch(r"u_\w+", part) and part not in ("u_core", "u_lane", "u_collar", "u_sram", "u_macro")]
    label = parts[-1][2:].replace("_", " ") if parts else instance.split(".")[-1]
    index = re.findall(r"\[(\d+)\]", instance)
    return label + (" " + index[0] if index else "")


for box, name in macros:
    add_box(MACRO, box)
    label = short_name(name)
    if box[2] - box[0] > 0.9 * LABEL_SIZE * len(label) and box[3] - box[1] > 1.5 * LABEL_SIZE:
        add_text(LABEL, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, LABEL_SIZE, pya.HAlign.HAlignCenter)

# LEGEND AND SCALE BAR
key_y = die[1] - 120.0
key_size = 60.0
text_size = 40.0


def key(number, x, text):
    add_box(number, [x, key_y - key_size / 2, x + key_size, key_y + key_size / 2])
    add_text(KEY, text, x + key_size + 20, key_y, text_size)


key(PAD, die[0], "pads")
key(MACRO, die[0] + 300, "macros")
if by_units:
    for index, (label, members, colour) in enumerate(UNIT_GROUPS):
        x = die[0] + (index % 4) * 560
        y = key_y - 90 - (index // 4) * 80
        add_box(UNIT + index, [x, y - key_size / 2, x + key_size, y + key_size / 2])
        add_text(KEY, label, x + key_size + 15, y, text_size * 0.8)
else:
    ramp = die[0] + 680
    for index in range(len(SHADES)):
        add_box(DENSITY + index, [ramp + index * key_size, key_y - key_size / 2, ramp + (index + 1) * key_size, key_y + key_size / 2])
    add_text(KEY, "cell density", ramp + len(SHADES) * key_size + 20, key_y, text_size)

scale = 500.0
add_box(SCALE, [die[2] - scale, key_y - 6, die[2], key_y + 6])
add_box(SCALE, [die[2] - scale, key_y - 25, die[2] - scale + 8, key_y + 25])
add_box(SCALE, [die[2] - 8, key_y - 25, die[2], key_y + 25])
add_text(KEY, "%d um" % scale, die[2] - scale / 2, key_y + 35, text_size, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "floor"


def show(number, fill, frame=None, width=1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn over earlier ones.
for index in range(len(SHADES)):
    show(DENSITY + index, SHADES[index])
if by_units:
    for index, (label, members, colour) in enumerate(UNIT_GROUPS):
        show(UNIT + index, colour)
show(CORE, "#9a9a9a")
show(PAD_RING, "#dcefe3")
show(PAD, PAD_COLOUR, "#1c5a38")
show(MACRO, MACRO_COLOUR, "#8a5a10")
show(DIE, "#000000")
show(SCALE, "#000000")

# Text layers have zero width, which keeps the origin dot off the picture.
show(LABEL, "#3a2500", width=0)
show(KEY, "#000000", width=0)

view.max_hier()
margin = 40.0
view.save_image_with_options(picture, 700, 780, 0, 2, 0,
                             pya.DBox(die[0] - margin, key_y - (280.0 if by_units else 150.0), die[2] + margin,
                                      die[3] + margin), False)
