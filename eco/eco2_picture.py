# Before and after of the two changed nets around the clear register, side by side: cell outlines in grey,
# named cells labelled, the decode's net in orange, the register's output net in blue, Metal2 solid and
# Metal3 hatched.
import re

import pya

WINDOW_UM = 60.0
NET_COLORS = {0: 0xff8c00, 1: 0x1e64ff}
LAYERS = ("Metal1", "Metal2", "Metal3")


def load(path, lefs):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_net_names = True
    config.net_property_name = "net"
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path, window):
    placed = []
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x_dbu, y_dbu, orient = match.groups()
                x_um, y_um = int(x_dbu) / 1000.0, int(y_dbu) / 1000.0
                if window.left - 20 < x_um < window.right and window.bottom - 20 < y_um < window.top:
                    placed.append((name, master, x_um, y_um, orient))
    return placed


nets = nets.split(",")
names = labels.split(",")
lefs = lefs.split()
center = pya.DPoint(float(x), float(y))
out = pya.Layout()
out.dbu = 0.001
top = out.create_cell("eco2")
outline_layer = out.layer(1, 0, "cells")
net_layers = {(index, name): out.layer(10 + 10 * index + position, 0, f"{nets[index]} {name}")
              for index in range(len(nets)) for position, name in enumerate(LAYERS)}
label_layer = out.layer(100, 0, "labels")

for panel, path in enumerate((before, after)):
    layout = load(path, lefs)
    source = layout.top_cell()
    window = pya.Box(pya.DBox(center.x - WINDOW_UM / 2, center.y - WINDOW_UM / 2,
                              center.x + WINDOW_UM / 2, center.y + WINDOW_UM / 2).to_itype(layout.dbu))
    shift = pya.Trans(pya.Vector(int((panel * (WINDOW_UM + 5.0) - center.x + WINDOW_UM / 2) / out.dbu),
                                 int((WINDOW_UM / 2 - center.y) / out.dbu)))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in LAYERS:
            target = None
        else:
            continue
        shapes = source.begin_shapes_rec_touching(index, window)
        while not shapes.at_end():
            shape = shapes.shape()
            net = shape.property("net") if shape.has_prop_id() else None
            if target is None and net not in nets:
                shapes.next()
                continue
            layer = target if target is not None else net_layers[(nets.index(net), info.name)]
            polygon = shape.polygon.transformed(shapes.trans()) if shape.polygon else None
            if polygon is not None:
                top.shapes(layer).insert(polygon.transformed(shift))
            shapes.next()
    sizes = macro_sizes(lefs)
    dwindow = window.to_dtype(layout.dbu)
    for name, master, x_um, y_um, orient in components(path, dwindow):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = pya.DBox(x_um, y_um, x_um + width, y_um + height) & dwindow
        if cell.empty():
            continue
        box = cell.to_itype(out.dbu).transformed(shift)
        top.shapes(outline_layer).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                   pya.Point(box.right, box.bottom), box.p1], 40))
        if name in names:
            top.shapes(label_layer).insert(pya.Text(name.split("$")[0], pya.Trans(box.center())))
    title = "release 1.5" if panel == 0 else "release 1.6"
    top.shapes(label_layer).insert(pya.Text(title, shift * pya.Trans(window.p1 + pya.Vector(500, window.height() + 800))))

view = pya.LayoutView()
view.show_layout(out, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "1.5")
view.set_config("grid-visible", "false")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = out.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.frame_color = properties.fill_color = 0xb0b0b0
    properties.dither_pattern = 1
    for (index, layer_name), layer in net_layers.items():
        if properties.layer_index() == layer:
            properties.fill_color = properties.frame_color = NET_COLORS[index]
            properties.dither_pattern = {"Metal1": 2, "Metal2": 0, "Metal3": 5}[layer_name]
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(pya.DBox(-2, -2, 2 * WINDOW_UM + 7, WINDOW_UM + 6))
view.save_image(picture, 1600, 760)
