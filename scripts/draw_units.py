# Picture of the cells by unit

import pya

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0xad494a]
neutral = 0xb4b4b4
width = int(image_width)

# Bitmap font size 2 of the view, in pixels
font_size = 2
font_advance = 11
font_height = 15

# Read the dump
die = None
units = []
macros = []
boxes = {}
with open(units_file) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "units":
            units = fields[1:]
        elif fields[0] == "macro" and len(fields) == 7:
            macros.append((fields[1], [float(value) for value in fields[3:]]))
        elif fields[0] == "cell" and len(fields) == 6:
            boxes.setdefault(fields[1], []).append([float(value) for value in fields[2:]])
        else:
            raise RuntimeError("draw_units: %s line %d not understood: %s" % (units_file, number, line.strip()))
if die is None or not units:
    raise RuntimeError("draw_units: %s holds no die or no units" % units_file)
unknown = set(boxes) - set(units) - {"-"}
if unknown:
    raise RuntimeError("draw_units: cells of unknown units %s" % sorted(unknown))
print("draw_units: %d units, %d macros, %d cells" %
      (len(units), len(macros), sum(len(cells) for cells in boxes.values())))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
scale = (width - 40) / (die[2] - die[0])
layers = []


def add_layer(colour, fill=True, frame=None, line=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, fill, colour if frame is None else frame, line))
    return index


def polygon_text(string, height, x, y, vertical=False):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    centre = region.bbox().center()
    region.move(int(round(x / layout.dbu)) - centre.x, int(round(y / layout.dbu)) - centre.y)
    return region


def bitmap_text(string, x, y):
    label = pya.DText(string, pya.DTrans(0, False, x, y))
    label.valign = pya.VAlign.VAlignCenter
    return label


# Sort units by cell count so the large ones get the plainest colours
order = sorted(units, key=lambda unit: -len(boxes.get(unit, [])))
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(order)}

# Draw the cells of each unit and the cells of no unit
cell_layers = {}
for unit in ["-"] + order:
    cell_layers[unit] = add_layer(neutral if unit == "-" else colours[unit])
    shapes = top.shapes(cell_layers[unit])
    for cell in boxes.get(unit, []):
        shapes.insert(pya.DBox(*cell))

# Outline the die and the macros
macro_fill = add_layer(0xf4f4f4, frame=0x202020, line=2)
die_layer = add_layer(0x000000, fill=False, line=2)
top.shapes(die_layer).insert(pya.DBox(*die))
for name, bbox in macros:
    top.shapes(macro_fill).insert(pya.DBox(*bbox))

# Label the macros along their long side
# The bitmap font cannot turn, so macro names use the polygon font, which
# has capitals only.
macro_text = add_layer(0x000000)
for name, (x0, y0, x1, y1) in macros:
    vertical = (y1 - y0) > (x1 - x0)
    top.shapes(macro_text).insert(polygon_text(name, 11.0 / scale, (x0 + x1) / 2, (y0 + y1) / 2, vertical))

# Label each unit at the centroid of its cells
# A label that would cover a macro or an earlier label moves to the nearest
# free place, because the small units sit close together. The colour chip
# in each label tells a unit whose centroid falls among another's cells.
label_back = add_layer(0xffffff, frame=0x404040)
chip_layers = {unit: add_layer(colours[unit]) for unit in order}
# A line width of 0 keeps the view from marking each text origin with a dot
label_text = add_layer(0x000000, line=0)
pad = 3.0 / scale
chip = (font_height - 4) / scale
taken = [pya.DBox(*bbox) for name, bbox in macros]
inside = pya.DBox(*die)
steps = [(dx, dy) for dy in range(-6, 7) for dx in range(-3, 4)]
steps.sort(key=lambda step: abs(step[0]) * 2 + abs(step[1]))
for unit in order:
    cells = boxes.get(unit, [])
    if not cells:
        continue
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cells)
    cx = sum((x0 + x1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cells) / area
    cy = sum((y0 + y1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cells) / area
    label_width = (len(unit) * font_advance + 10) / scale + chip
    label_height = (font_height + 6) / scale
    for dx, dy in steps:
        x = cx + dx * label_width / 2
        y = cy + dy * label_height / 2
        back = pya.DBox(x - label_width / 2, y - label_height / 2, x + label_width / 2, y + label_height / 2)
        if back.inside(inside) and not any(back.overlaps(other) for other in taken):
            break
    taken.append(back.enlarged(pad, pad))
    top.shapes(label_back).insert(back)
    left = back.left + 3.0 / scale
    top.shapes(chip_layers[unit]).insert(pya.DBox(left, y - chip / 2, left + chip, y + chip / 2))
    top.shapes(label_text).insert(bitmap_text(unit, left + chip + 3.0 / scale, y))

# Draw the legend under the die, wrapping at its width
legend_row = (font_height + 8) / scale
swatch = font_height / scale
entries = [("%s %d" % (unit, len(boxes.get(unit, []))), cell_layers[unit]) for unit in order]
entries.append(("no unit (clock tree, hold and repair buffers) %d" % len(boxes.get("-", [])), cell_layers["-"]))
entries.append(("SRAM macro", macro_fill))
caption = globals().get("caption", "")
if caption:
    entries.append((caption, None))
x = die[0]
y = die[1] - legend_row
for label, layer in entries:
    entry_width = swatch + (len(label) * font_advance + 24) / scale
    if x + entry_width > die[2] or layer is None:
        x = die[0]
        y -= legend_row
    if layer is not None:
        top.shapes(layer).insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        top.shapes(label_text).insert(bitmap_text(label, x + swatch + 5.0 / scale, y))
    else:
        top.shapes(label_text).insert(bitmap_text(label, x, y))
    x += entry_width

# Render the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", str(font_size))
view.clear_layers()
for index, colour, fill, frame, line in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(index).layer
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = 0 if fill else 1
    node.width = line
    view.insert_layer(view.end_layers(), node)
margin = 20.0 / scale
target = pya.DBox(die[0] - margin, y - legend_row / 2 - margin / 2, die[2] + margin, die[3] + margin)
height = int(round(target.height() / target.width() * width))
view.save_image_with_options(png_file, width, height, 0, 1, 0, target, False)
print("draw_units: wrote %s (%d x %d)" % (png_file, width, height))
