import re
import sys

import pya

# SETTINGS
# klayout -zz -rd gds=FILE -rd lefs="FILES" -rd out=FILE [-rd width=PIXELS]
width = int(globals().get("width", "1000"))
bin_size = 2.7  # ten rows
levels = 8

density_colors = [0xdeebf7, 0xc6dbef, 0x9ecae1, 0x6baed6, 0x4292c6, 0x2171b5, 0x08519c, 0x08306b]
macro_color = 0xf0a030
block_color = 0x202020
pin_color = 0xd62728
physical_only = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"layout_image: {message}")
    sys.exit(1)


# MACRO SIZES
# The SRAM models have no layout, so their cells are empty in the GDS and their outlines come
# from the LEF.
macro_sizes = {}
for lef in globals().get("lefs", "").split():
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            macro_sizes[name] = (float(size.group(1)), float(size.group(2)))

# LAYOUT
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
boundary = layout.find_layer(235, 0)
if boundary is None or top.shapes(boundary).is_empty():
    fail(f"{gds} has no die area on 235/0")
die = top.bbox_per_layer(boundary).to_dtype(dbu)
cell_boundary = layout.find_layer(100, 0)


def footprint(cell):
    if cell_boundary is not None and not cell.bbox_per_layer(cell_boundary).empty():
        return cell.bbox_per_layer(cell_boundary)
    return cell.bbox()


def is_via(cell):
    return cell.name.startswith("VIA_") or cell.name.startswith("via")


def is_block(cell):
    return any(not is_via(layout.cell(index)) for index in cell.each_child_cell())


# PLACEMENT
# Standard cells are binned by their centre. Fill, decap and taps are left out, so that the
# shade is the logic's own density.
columns = int(die.width() // bin_size) + 1
rows = int(die.height() // bin_size) + 1
used = [[0.0] * columns for _ in range(rows)]
macros = []
blocks = []
standard_cells = 0


def walk(cell, trans):
    global standard_cells
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if is_via(child):
            continue
        if instance.is_regular_array():
            fail(f"array of {child.name} in {cell.name}")
        placed = trans * instance.cplx_trans
        if child.bbox().empty():
            if child.name not in macro_sizes:
                fail(f"empty cell {child.name} has no SIZE in the LEFs")
            size_x, size_y = macro_sizes[child.name]
            outline = pya.Box(0, 0, int(round(size_x / dbu)), int(round(size_y / dbu)))
            macros.append(outline.transformed(placed).to_dtype(dbu))
        elif is_block(child):
            blocks.append(child.bbox().transformed(placed).to_dtype(dbu))
            walk(child, placed)
        elif not child.name.startswith(physical_only):
            box = footprint(child).transformed(placed).to_dtype(dbu)
            column = int((box.center().x - die.left) / bin_size)
            row = int((box.center().y - die.bottom) / bin_size)
            if 0 <= column < columns and 0 <= row < rows:
                used[row][column] += box.area()
            standard_cells += 1


walk(top, pya.ICplxTrans())
if not standard_cells:
    fail(f"no standard cells found in {gds}")

# Top-level pins on any metal's pin purpose. The supply pins are straps across the die and
# would hide the floorplan, so pins longer than 5 um are left out.
pins = []
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 251:
        for shape in top.shapes(index).each():
            box = shape.bbox().to_dtype(dbu)
            if max(box.width(), box.height()) < 5:
                pins.append(box)

# PICTURE
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
density_layers = [picture.layer(level + 1, 0) for level in range(levels)]
macro_layer = picture.layer(20, 0)
block_layer = picture.layer(21, 0)
die_layer = picture.layer(22, 0)
pin_layer = picture.layer(23, 0)

bin_area = bin_size * bin_size
for row in range(rows):
    for column in range(columns):
        share = min(1.0, used[row][column] / bin_area)
        if share <= 0:
            continue
        level = min(levels - 1, int(share * levels))
        left = die.left + column * bin_size
        bottom = die.bottom + row * bin_size
        canvas.shapes(density_layers[level]).insert(pya.DBox(left, bottom, left + bin_size, bottom + bin_size))

for box in macros:
    canvas.shapes(macro_layer).insert(box)
for box in blocks:
    canvas.shapes(block_layer).insert(box)
canvas.shapes(die_layer).insert(die)

# A pin is a fraction of a pixel wide, so each is drawn as a tick from its edge of the die,
# six pixels deep and at least two wide.
pixel = die.width() / width
for box in pins:
    centre = box.center()
    half = max(pixel, box.width() / 2, box.height() / 2)
    depth = 6 * pixel
    gaps = {
        "left": centre.x - die.left, "right": die.right - centre.x,
        "bottom": centre.y - die.bottom, "top": die.top - centre.y,
    }
    edge = min(gaps, key=gaps.get)
    if edge == "left":
        tick = pya.DBox(die.left, centre.y - half, die.left + depth, centre.y + half)
    elif edge == "right":
        tick = pya.DBox(die.right - depth, centre.y - half, die.right, centre.y + half)
    elif edge == "bottom":
        tick = pya.DBox(centre.x - half, die.bottom, centre.x + half, die.bottom + depth)
    else:
        tick = pya.DBox(centre.x - half, die.top - depth, centre.x + half, die.top)
    canvas.shapes(pin_layer).insert(tick)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, fill, frame, line_width=1, filled=True):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# The last layer in the list is drawn on top.
for level, layer in enumerate(density_layers):
    show(layer, density_colors[level], density_colors[level], 0)
show(macro_layer, macro_color, 0x7a4a00)
show(block_layer, block_color, block_color, 2, filled=False)
show(die_layer, block_color, block_color, 2, filled=False)
show(pin_layer, pin_color, pin_color, 0)
view.max_hier()

height = int(round(width * die.height() / die.width()))
view.save_image_with_options(out, width, height, 0, 1, 0, die, False)
print(f"layout_image: {out}, {width} x {height}, {standard_cells} cells, {len(macros)} macros,"
      f" {len(blocks)} blocks, {len(pins)} pins")
