import os
import pya

reports = f"build/{level}/reports/asap7/{level}/base"
output = f"runs/{level}/placed.png"
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a,
           0x98df8a, 0xffbb78, 0xc5b0d5, 0x9edae5, 0xdbdb8d, 0xf7b6d2]

# CELLS BY GROUP
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
groups = {}
boxes = {}
with open(f"{reports}/placed_cells.txt") as dump:
    for line in dump:
        name, *numbers = line.split()
        box = pya.DBox(*[float(number) for number in numbers])
        if name == "die":
            die = box
            continue
        boxes.setdefault(name, []).append(box)

order = sorted((name for name in boxes if name not in ("macro", "pin")),
               key=lambda name: -len(boxes[name]))
for name in ["macro", "pin"] + order:
    if name not in boxes:
        continue
    groups[name] = layout.layer(len(groups) + 1, 0, name)
    for box in boxes[name]:
        top.shapes(groups[name]).insert(box)
outline = layout.layer(100, 0, "die")
for edge in (pya.DBox(die.left, die.bottom, die.right, die.bottom + 0.3),
             pya.DBox(die.left, die.top - 0.3, die.right, die.top),
             pya.DBox(die.left, die.bottom, die.left + 0.3, die.top),
             pya.DBox(die.right - 0.3, die.bottom, die.right, die.top)):
    top.shapes(outline).insert(edge)

# GROUP LABELS
# Each label sits at the centre of mass of its group's cells.
labels = layout.layer(101, 0, "labels")
for name in order:
    if len(boxes[name]) < 50:
        continue
    x = sum(box.center().x for box in boxes[name]) / len(boxes[name])
    y = sum(box.center().y for box in boxes[name]) / len(boxes[name])
    top.shapes(labels).insert(pya.DText(name.replace("\\", ""), x, y))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (name, layer) in enumerate([(name, groups[name]) for name in groups] +
                                        [("die", outline), ("labels", labels)]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.name = name
    if name == "macro":
        color = 0xa0a0a0
    elif name in ("pin", "die", "labels"):
        color = 0x000000
    else:
        color = palette[order.index(name) % len(palette)]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2, 2))

os.makedirs(os.path.dirname(output), exist_ok=True)
width = 700
height = int(width * (die.height() + 4) / (die.width() + 4))
view.save_image(output, width, height)
print(f"layout_image: {output}, {len(order)} groups, {sum(len(boxes[name]) for name in order)} cells")
