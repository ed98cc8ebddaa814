#!/usr/bin/env python3
"""Hold the current of every segment and via of the supply grid to the kit's DC current-density limits."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
BLOCK = re.compile(r"^[ \t]*(LAYER|VIA|VIARULE|MACRO)[ \t]+(\S+)[^;\n]*\n(.*?)^[ \t]*END[ \t]+\2[ \t]*$",
                   re.M | re.S | re.I)
PIN = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.M)
RAIL = re.compile(r"^rail (\S+) (POWER|GROUND) ([0-9.]+) (\d+)$")
POWER = re.compile(r"^(Net|Total power)\s*:\s*(\S+)")
GENERATED = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL")

# side of the lookup bins, in um
BIN_UM = 20.0

# When the solver merges nodes closer than half its node pitch (at most 5 um), the two ends of a via
# move off its centre, so each end is matched to the nearest via of the layout within this reach.
VIA_REACH_UM = 10.0

# the analysis prints its power to three digits
AGREEMENT = 0.01


def fail(text):
    raise SystemExit(f"check_current_density: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def statements(body):
    return [words for words in (part.split() for part in body.split(";")) if words]


def rect(values, scale):
    try:
        x1, y1, x2, y2 = (float(value) * scale for value in values)
    except ValueError:
        fail(f"unparsed rectangle {' '.join(values)}")
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# layers, vias and cell pins

def read_lefs(paths, dbu):
    layers = {}
    vias = {}
    macros = {}
    origin = None
    for path in paths:
        text = re.sub(r'"[^"\n]*"', '""', re.sub(r"#[^\n]*", "", read_text(path)))
        for kind, name, body in BLOCK.findall(text):
            kind = kind.upper()
            if kind == "LAYER":
                origin = origin or path
                words = statements(body)
                kind_words = [item for item in words if item[0] == "TYPE"]
                limits = [item for item in words if item[0] == "DCCURRENTDENSITY"]
                if len(limits) > 1 or (limits and (len(limits[0]) != 3 or limits[0][1] != "AVERAGE")):
                    fail(f"{path}: layer {name} gives its DC limit as a table, which is not read")
                limit = None
                if limits:
                    try:
                        limit = float(limits[0][2])
                    except ValueError:
                        fail(f"{path}: layer {name}: unparsed limit {limits[0][2]}")
                    if not math.isfinite(limit) or limit <= 0:
                        fail(f"{path}: layer {name}: limit {limit}")
                layers[name] = (kind_words[0][1] if kind_words else None, limit)
            elif kind == "VIA":
                vias[name] = ("lef", statements(body))
            elif kind == "MACRO":
                macros[name] = read_macro(path, name, body, dbu)
    if not layers:
        fail("no LEF gives the layers")
    return layers, vias, macros, origin


def read_macro(path, name, body, dbu):
    words = statements(body)
    size = [item for item in words if item[0] == "SIZE"]
    offset = [item for item in words if item[0] == "ORIGIN"]
    if not size or len(size[0]) != 4:
        fail(f"{path}: macro {name} has no SIZE")
    width, height = float(size[0][1]) * dbu, float(size[0][3]) * dbu
    shift = (float(offset[0][1]) * dbu, float(offset[0][2]) * dbu) if offset else (0.0, 0.0)
    pins = {}
    for pin, pin_body in PIN.findall(body):
        pin_words = statements(pin_body)
        if not any(item[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for item in pin_words):
            continue
        shapes = defaultdict(list)
        layer = None
        for item in pin_words:
            while item and item[0] in ("PORT", "END"):
                item = item[1:]
            if not item:
                continue
            if item[0] == "LAYER":
                layer = item[1]
            elif item[0] == "RECT":
                values = item[3:] if item[1] == "MASK" else item[1:]
                x1, y1, x2, y2 = rect(values, dbu)
                shapes[layer].append((x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]))
            elif item[0] in ("POLYGON", "VIA", "PATH"):
                fail(f"{path}: supply pin {pin} of {name} has a {item[0]}, which is not read")
        pins[pin] = shapes
    return (width, height, pins)


def via_shapes(name, definition, layers, dbu):
    """Cut layer, metal below and above, number of cuts and metal shapes about the origin, in DBU."""
    kind, words = definition
    if kind == "def" and words and words[0][0] == "VIARULE":
        fields = {item[0]: item[1:] for item in words}
        for key in fields:
            if key not in GENERATED:
                fail(f"via {name}: + {key} is not read")
        try:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        except (KeyError, ValueError):
            fail(f"via {name}: unparsed definition")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = {bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
                  top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]}
        return cut, bottom, top, rows * columns, shapes

    # shapes listed layer by layer, in microns in the LEF and in DBU in the DEF
    scale = dbu if kind == "lef" else 1.0
    shapes = defaultdict(list)
    layer = None
    for item in words:
        if item[0] == "LAYER":
            layer = item[1]
        elif item[0] == "RECT" and kind == "lef":
            shapes[layer].append(rect(item[3:] if item[1] == "MASK" else item[1:], scale))
        elif item[0] == "RECT" and kind == "def":
            shapes[item[1]].append(rect([value for value in item[2:] if value not in "()"], scale))
        elif item[0] in ("POLYGON", "VIARULE", "CUTSIZE", "PATTERN"):
            fail(f"via {name}: {item[0]} is not read")
    cuts = [layer for layer in shapes if layers.get(layer, (None,))[0] == "CUT"]
    metals = [layer for layer in shapes if layers.get(layer, (None,))[0] == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        fail(f"via {name} does not join two metal layers through one cut layer")
    order = list(layers)
    bottom, top = sorted(metals, key=order.index)
    return cuts[0], bottom, top, len(shapes[cuts[0]]), shapes


# the layout

def read_def(path):
    text = read_text(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS")
    dbu = int(match.group(1))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    vias = {}
    for words in statements(section("VIAS")):
        if words[0] != "-":
            fail(f"{path}: unparsed via {' '.join(words)[:80]}")
        entries = " ".join(words[2:]).split("+")
        vias[words[1]] = ("def", [entry.split() for entry in entries if entry.split()])

    components = [(name, master, int(x), int(y), orient)
                  for name, master, x, y, orient in COMPONENT.findall(section("COMPONENTS"))]

    pin_layers = defaultdict(set)
    for words in statements(section("PINS")):
        if "NET" in words:
            net = words[words.index("NET") + 1]
            pin_layers[net].update(words[index + 1] for index, word in enumerate(words) if word == "LAYER")

    nets = {}
    for words in statements(section("SPECIALNETS")):
        if words[0] != "-":
            fail(f"{path}: unparsed special net {' '.join(words)[:80]}")
        nets[words[1]] = read_special_net(path, words)
    return dbu, vias, components, pin_layers, nets


def read_special_net(path, words):
    name = words[1]
    net = {"pins": set(), "use": None, "wires": defaultdict(list), "vias": []}
    index = 2
    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
        net["pins"].add((words[index + 1], words[index + 2]))
        index += 4
    while index < len(words):
        word = words[index]
        if word == "NEW":
            index = read_path(path, name, words, index + 1, net)
        elif word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                index = read_path(path, name, words, index + 2, net)
            elif key in ("RECT", "POLYGON", "VIA", "SHIELD"):
                fail(f"{path}: {name} has + {key} wiring, which is not read")
            else:
                if key == "USE":
                    net["use"] = words[index + 2]
                index += 2
                while index < len(words) and words[index] not in ("+", "NEW"):
                    index += 1
        else:
            fail(f"{path}: {name}: unparsed '{' '.join(words[index:index + 8])}'")
    return net


def read_path(path, name, words, index, net):
    try:
        layer, width = words[index], int(words[index + 1])
    except (IndexError, ValueError):
        fail(f"{path}: {name}: unparsed wire '{' '.join(words[index:index + 8])}'")
    index += 2
    while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
        index += 3
    last = None
    while index < len(words) and words[index] not in ("+", "NEW"):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                fail(f"{path}: {name}: unparsed point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else 0
            if last is not None:
                net["wires"][layer].append(wire(path, name, last, (x, y, extension), width))
            last = (x, y, extension)
            index = end + 1
        elif last is None or index + 1 < len(words) and words[index + 1] in ("DO", "("):
            fail(f"{path}: {name}: unparsed '{' '.join(words[index:index + 8])}'")
        else:
            net["vias"].append((words[index], last[0], last[1]))
            index += 1
    return index


def wire(path, name, start, end, width):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    if x1 != x2 and y1 != y2:
        fail(f"{path}: {name}: diagonal wire ({x1} {y1}) ({x2} {y2})")
    if (x1, y1) > (x2, y2):
        (x1, y1, extension1), (x2, y2, extension2) = end, start
    half = width / 2
    if y1 == y2:
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)


# lookup of shapes and vias by place

class Bins:
    def __init__(self, size):
        self.size = size
        self.items = defaultdict(list)

    def key(self, x, y):
        return (math.floor(x / self.size), math.floor(y / self.size))

    def add(self, box, item):
        (x1, y1), (x2, y2) = self.key(box[0], box[1]), self.key(box[2], box[3])
        for i in range(x1, x2 + 1):
            for j in range(y1, y2 + 1):
                self.items[(i, j)].append(item)

    def at(self, x, y):
        return self.items.get(self.key(x, y), ())

    def near(self, x, y):
        i, j = self.key(x, y)
        return [item for di in (-1, 0, 1) for dj in (-1, 0, 1) for item in self.items.get((i + di, j + dj), ())]


def place(shape, x, y, width, height, orient):
    x1, y1, x2, y2 = shape
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    fail(f"orientation {orient} is not read")


class Grid:
    """Shapes of one supply net: the grid's own wires and vias, and the pins of the cells that it feeds."""

    def __init__(self, name, net, via_defs, components, macros, dbu):
        self.wires = defaultdict(lambda: Bins(BIN_UM * dbu))
        self.vias = defaultdict(lambda: Bins(VIA_REACH_UM * dbu))
        self.placed = []
        for layer, shapes in net["wires"].items():
            for shape in shapes:
                self.wires[layer].add(shape, shape)
        for via, x, y in net["vias"]:
            if via not in via_defs:
                fail(f"{name}: via {via} is defined in neither the DEF nor the LEF")
            cut, bottom, top, cuts, shapes = via_defs[via]
            for layer in (bottom, top):
                for x1, y1, x2, y2 in shapes.get(layer, ()):
                    shape = (x + x1, y + y1, x + x2, y + y2)
                    self.wires[layer].add(shape, shape)
            item = {"cut": cut, "cuts": cuts, "x": x, "y": y, "current": 0.0, "rows": 0}
            self.placed.append(item)
            self.vias[(bottom, top)].add((x, y, x, y), item)

        any_pin = {pin for owner, pin in net["pins"] if owner == "*"}
        own_pins = defaultdict(set)
        for owner, pin in net["pins"]:
            own_pins[owner].add(pin)
        self.cells = Bins(BIN_UM * dbu)
        self.cell_shapes = {}
        for component, master, x, y, orient in components:
            if master not in macros:
                continue
            width, height, pins = macros[master]
            names = [pin for pin in pins if pin in any_pin or pin in own_pins.get(component, ())]
            if not names:
                continue
            if orient not in ("N", "S", "FN", "FS"):
                fail(f"{component}: orientation {orient} is not read")
            self.cells.add((x, y, x + width, y + height), (component, master, x, y, orient, tuple(names)))
        self.macros = macros

    def pin_shapes(self, layer, x, y):
        found = []
        for component, master, cx, cy, orient, names in self.cells.at(x, y):
            width, height, pins = self.macros[master]
            if not (cx <= x <= cx + width and cy <= y <= cy + height):
                continue
            key = (component, layer)
            if key not in self.cell_shapes:
                self.cell_shapes[key] = [place(shape, cx, cy, width, height, orient)
                                         for pin in names for shape in pins[pin].get(layer, ())]
            found.extend(self.cell_shapes[key])
        return found

    def width(self, layer, start, end):
        """Width across a segment: the widest shape that holds both ends, grid shapes first, else the
        narrower of the widest shapes at each end, such as a pin finger that leaves a rail."""
        along_x = abs(end[0] - start[0]) > abs(end[1] - start[1])
        ends = (start, end)

        def across(shape):
            return shape[3] - shape[1] if along_x else shape[2] - shape[0]

        def holds(shape, point):
            return shape[0] - 0.5 <= point[0] <= shape[2] + 0.5 and shape[1] - 0.5 <= point[1] <= shape[3] + 0.5

        shapes = {shape for point in ends for shape in self.wires[layer].at(*point)}
        for stage in ("grid", "pins"):
            if stage == "pins":
                shapes.update(shape for point in ends for shape in self.pin_shapes(layer, *point))
            widths = [across(shape) for shape in shapes if holds(shape, start) and holds(shape, end)]
            if widths:
                return max(widths), False
        widths = [max((across(shape) for shape in shapes if holds(shape, point)), default=None) for point in ends]
        return (None if None in widths else min(widths)), True

    def via(self, bottom, top, start, end, reach):
        nearest = []
        for x, y in (start, end):
            found = [(max(abs(item["x"] - x), abs(item["y"] - y)), index, item)
                     for index, item in enumerate(self.vias[(bottom, top)].near(x, y))]
            found = [entry for entry in found if entry[0] <= reach]
            nearest.append(min(found, key=lambda entry: entry[:2])[2] if found else None)
        return nearest[0] if nearest[0] is nearest[1] else None


# the solve

def read_log(path):
    supplies = {}
    power = {}
    net = None
    for line in read_text(path).splitlines():
        match = RAIL.match(line)
        if match:
            supplies[match.group(1)] = float(match.group(3))
            continue
        match = POWER.match(line)
        if match and match.group(1) == "Net":
            net = match.group(2)
        elif match and net is not None:
            try:
                power[net] = float(match.group(2))
            except ValueError:
                fail(f"{path}: unparsed power '{line}'")
    return supplies, power


def read_currents(path, grid, layers, dbu):
    """Worst density of each layer, from the solver's current of every segment and via of one net."""
    worst = {}
    counts = defaultdict(int)
    rows_read = 0
    crossing = 0
    reach = VIA_REACH_UM * dbu
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != COLUMNS:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            rows_read += 1
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            try:
                x0, y0, x1, y1 = (float(value) * dbu for value in (row[1], row[2], row[4], row[5]))
                amperes = float(row[6])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)) or amperes < 0:
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            for layer in (row[0], row[3]):
                if layers.get(layer, (None,))[0] != "ROUTING":
                    fail(f"{path}:{number}: {layer} is no metal layer of the LEF")
            if row[0] == row[3]:
                width, split_ends = grid.width(row[0], (x0, y0), (x1, y1))
                crossing += split_ends
                if width is None:
                    fail(f"{path}:{number}: no shape of the layout holds the {row[0]} segment "
                         f"({row[1]}, {row[2]}) ({row[4]}, {row[5]})")
                density = amperes * 1e3 / (width / dbu)
                counts[row[0]] += 1
                place = f"({(x0 + x1) / 2 / dbu:.2f}, {(y0 + y1) / 2 / dbu:.2f})  {width / dbu:g} um, " \
                        f"{amperes * 1e6:.2f} uA"
                if row[0] not in worst or density > worst[row[0]][0]:
                    worst[row[0]] = (density, place)
            else:
                bottom, top = sorted((row[0], row[3]), key=list(layers).index)
                item = grid.via(bottom, top, (x0, y0), (x1, y1), reach)
                if item is None:
                    fail(f"{path}:{number}: no single via of the layout within {VIA_REACH_UM:g} um of both ends "
                         f"({row[1]}, {row[2]}) ({row[4]}, {row[5]})")
                item["current"] += amperes
                item["rows"] += 1
    if rows_read == 0:
        fail(f"{path} has no segments")
    return worst, counts, crossing


def feeds(layers, pin_layers):
    """Cut layers right under the supply pins."""
    order = list(layers)
    return {order[order.index(layer) - 1] for layer in pin_layers if order.index(layer) > 0}


def check(arguments):
    dbu, def_vias, components, pin_layers, nets = read_def(arguments.def_file)
    layers, lef_vias, macros, origin = read_lefs(arguments.lef, dbu)
    supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        fail(f"{arguments.def_file} has no supply nets")
    via_defs = {}
    for name in {via for net in supplies for via, _, _ in nets[net]["vias"]}:
        if name in def_vias or name in lef_vias:
            via_defs[name] = via_shapes(name, def_vias.get(name) or lef_vias[name], layers, dbu)

    print(f"current density of the supply grid against the kit's DC limits ({origin})")
    print("metal in mA per um of width, vias in mA per cut, as the process specification gives its limits")
    unlimited = [name for name, (kind, limit) in layers.items() if kind in ("ROUTING", "CUT") and limit is None]

    failures = []
    overall = {}
    carried = set()
    for activity, folder in arguments.activity:
        solve_supplies, solve_power = read_log(os.path.join(folder, "ir.log"))
        print()
        print(f"{activity}: {folder}")
        print(f"{'net':<5} {'layer':<10} {'items':>7} {'worst':>10} {'limit':>7} {'ratio':>7}  place")
        for name in supplies:
            grid = Grid(name, nets[name], via_defs, components, macros, dbu)
            worst, counts, crossing = read_currents(os.path.join(folder, f"{name}.current.csv"), grid, layers, dbu)

            # Every via of the layout takes the current of its rows. The LEF standard reads a cut layer's
            # DCCURRENTDENSITY per um2 of cut, but the kit's values are the per-via limits of the SG13G2
            # Process Specification (section 2.15), so they are taken per cut.
            for item in grid.placed:
                if item["rows"] == 0:
                    failures.append(f"{activity} {name}: the {item['cut']} via at ({item['x'] / dbu:.2f}, "
                                    f"{item['y'] / dbu:.2f}) carries no current in the solve")
                    continue
                density = item["current"] * 1e3 / item["cuts"]
                counts[item["cut"]] += 1
                place = f"({item['x'] / dbu:.2f}, {item['y'] / dbu:.2f})  {item['cuts']} cuts, " \
                        f"{item['current'] * 1e6:.2f} uA"
                if item["cut"] not in worst or density > worst[item["cut"]][0]:
                    worst[item["cut"]] = (density, place)
            split = sum(item["rows"] > 1 for item in grid.placed)

            # the current through the vias under the supply pins is all that the cells draw
            feed = 0.0
            for item in grid.placed:
                if item["cut"] in feeds(layers, pin_layers[name]):
                    feed += item["current"]
            if name not in solve_supplies or name not in solve_power:
                fail(f"{folder}/ir.log does not report {name}")
            drawn = solve_power[name] / solve_supplies[name]
            if abs(feed - drawn) > AGREEMENT * drawn:
                fail(f"{activity} {name}: {feed * 1e3:.3f} mA pass the vias under the pins, the cells draw "
                     f"{drawn * 1e3:.3f} mA")

            for layer in sorted(worst, key=list(layers).index):
                density, place = worst[layer]
                limit = layers[layer][1]
                carried.add(layer)
                if limit is None:
                    print(f"{name:<5} {layer:<10} {counts[layer]:7d} {density:10.5f} {'none':>7} {'':>7}  {place}")
                    failures.append(f"{activity} {name}: {layer} carries current, but without a limit in the kit "
                                    f"it cannot be judged")
                    continue
                ratio = density / limit
                verdict = "" if ratio <= 1 else "  FAIL"
                print(f"{name:<5} {layer:<10} {counts[layer]:7d} {density:10.5f} {limit:7g} {ratio:7.4f}  "
                      f"{place}{verdict}")
                if verdict:
                    failures.append(f"{activity} {name}: {layer} at {ratio:.3f} of its limit, {place}")
                if layer not in overall or ratio > overall[layer][0]:
                    overall[layer] = (ratio, density, limit, f"{activity} {name} {place.split('  ')[0]}")
            print(f"{name:<5} supply current {drawn * 1e3:.3f} mA, {feed * 1e3:.3f} mA through the vias under "
                  f"the pins; {len(grid.placed)} vias, {split} of them in several parts of the solve; "
                  f"{crossing} segments between two shapes")

    print()
    print(f"{'layer':<10} {'worst':>10} {'limit':>7} {'ratio':>7}  place")
    for layer in sorted(overall, key=list(layers).index):
        ratio, density, limit, place = overall[layer]
        print(f"{layer:<10} {density:10.5f} {limit:7g} {ratio:7.4f}  {place}")
    quiet = [layer for layer in unlimited if layer not in carried]
    if quiet:
        print(f"without a limit in the kit, and carrying no grid current: {', '.join(quiet)}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    nets_text = ", ".join(supplies)
    if failures:
        print(f"FAIL  current density of {nets_text}, {len(failures)} failed")
        return 1
    top = max(overall, key=lambda layer: overall[layer][0])
    print(f"PASS  every segment and via of {nets_text} within its limit, at most {overall[top][0]:.3f} ({top})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and memory LEF")
    parser.add_argument("--activity", action="append", required=True, type=lambda text: text.split("=", 1),
                        help="NAME=FOLDER of one solve, with ir.log and NET.current.csv")
    arguments = parser.parse_args()
    for pair in arguments.activity:
        if len(pair) != 2 or not all(pair):
            fail(f"--activity {'='.join(pair)} is not NAME=FOLDER")
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
