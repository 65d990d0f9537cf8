import sys
import klayout.db as db
import klayout.lay as lay

cells_file, image_file = sys.argv[1], sys.argv[2]

# flops by unit, the other cells by kind
unit_colours = {
    "u_prefetch": (0xE0, 0x9A, 0x2A, "descriptors"),
    "u_bank_array": (0x3C, 0x8D, 0xDD, "bank array"),
    "u_queue_manager": (0xC0, 0x4F, 0xC8, "queue manager"),
    "u_ingress": (0x2F, 0xB8, 0x8A, "ingress"),
    "u_cell_writer": (0xE8, 0xD4, 0x3A, "cell writer"),
    "u_free_map": (0x9A, 0xC8, 0x3A, "free maps"),
    "u_credit": (0x3A, 0xC8, 0xC8, "credit"),
    "u_link_store": (0xF0, 0x6A, 0x6A, "link store"),
    "u_refill": (0x8A, 0x7A, 0xF0, "refill"),
}
kind_colours = {
    "logic": (0x55, 0x55, 0x55, "other cells"),
    "clock": (0xFF, 0xFF, 0xFF, "clock tree"),
    "hold": (0xFF, 0x20, 0x20, "hold buffers"),
    "flop": (0xA0, 0xA0, 0xA0, "other flops"),
}
macro_names = {
    "u_bank": "bank",
    "u_link": "link",
    "u_qhead": "head",
    "u_qtail": "tail",
    "u_ing_lo": "ing lo",
    "u_ing_hi": "ing hi",
}

# cells are drawn as boxes, without wires, so that the floorplan shows
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
order = []


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        order.append(key)
    return layers[key]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


labels = []
die = None
with open(cells_file) as source:
    for line in source:
        kind, group, *coordinates = line.split()
        x0, y0, x1, y1 = map(float, coordinates)
        if kind == "die":
            die = box(x0, y0, x1, y1)
            edge = 0.4
            for side in (box(x0, y0, x1, y0 + edge), box(x0, y1 - edge, x1, y1),
                         box(x0, y0, x0 + edge, y1), box(x1 - edge, y0, x1, y1)):
                top.shapes(layer("die")).insert(side)
        elif kind == "core":
            continue
        elif kind == "macro":
            top.shapes(layer("macro")).insert(box(x0, y0, x1, y1))
            leaf = group.split(".")[-1]
            label = next((text + leaf[len(prefix):] for prefix, text in macro_names.items() if leaf.startswith(prefix)), leaf)
            labels.append((label, x0, y0, x1, y1))
        elif kind == "flop" and group in unit_colours:
            top.shapes(layer(group)).insert(box(x0, y0, x1, y1))
        else:
            top.shapes(layer(kind)).insert(box(x0, y0, x1, y1))
if die is None:
    sys.exit(f"{cells_file}: no die line")

# labels as polygons, so that their size follows the layout
generator = db.TextGenerator.default_generator()
text_height = 5.0
for label, x0, y0, x1, y1 in labels:
    region = generator.text(label, layout.dbu, text_height)
    bounds = region.bbox()
    width, height = bounds.width() * layout.dbu, bounds.height() * layout.dbu
    rotate = (x1 - x0) < width + 1.0
    if rotate:
        region.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
        bounds = region.bbox()
        width, height = bounds.width() * layout.dbu, bounds.height() * layout.dbu
    dx = (x0 + x1) / 2 - width / 2 - bounds.left * layout.dbu
    dy = (y0 + y1) / 2 - height / 2 - bounds.bottom * layout.dbu
    region.transform(db.ICplxTrans(1.0, 0, False, dx / layout.dbu, dy / layout.dbu))
    top.shapes(layer("label")).insert(region)

# a legend below the die
legend = [(key, unit_colours[key]) for key in unit_colours if key in layers]
legend += [(key, kind_colours[key]) for key in ("logic", "clock", "hold") if key in layers]
column_width = die.width() / 4
for index, (key, colour) in enumerate(legend):
    x = die.left + (index % 4) * column_width
    y = die.bottom - 10.0 - (index // 4) * 8.0
    top.shapes(layer(key)).insert(box(x, y, x + 5.0, y + 5.0))
    region = generator.text(colour[3], layout.dbu, 4.5)
    region.transform(db.ICplxTrans(1.0, 0, False, (x + 7.0) / layout.dbu, y / layout.dbu))
    top.shapes(layer("label")).insert(region)

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {**kind_colours, **unit_colours}
colours["die"] = (0xB0, 0xB0, 0xB0, "")
colours["macro"] = (0x30, 0x50, 0x70, "")
colours["label"] = (0xFF, 0xFF, 0xFF, "")
for key in ["die", "macro", "logic", "flop", *unit_colours, "clock", "hold", "label"]:
    if key not in layers:
        continue
    red, green, blue, _ = colours[key]
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(layers[key]).layer}/0@1"
    node.fill_color = (red << 16) | (green << 8) | blue
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 4.0
rows = (len(legend) + 3) // 4
view.zoom_box(db.DBox(die.left - margin, die.bottom - 12.0 - rows * 8.0, die.right + margin, die.top + margin))
width = 900
height = int(width * (die.height() + 2 * margin + 12.0 + rows * 8.0) / (die.width() + 2 * margin))
view.save_image(image_file, width, height)
print(f"picture: {image_file}, {width} x {height} pixels")
