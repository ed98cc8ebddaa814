#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as kdb

# targets of the specification and the plan; each level's outline targets are in its settings
KEEPOUT_UM = 250.0
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3")
HALO_UM = 20.0
CHANNEL_UM = (160.0, 180.0)
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SIGNAL_TOP_LAYER = "TopMetal1"
SUPPLY_PIN_LAYER = "TopMetal2"
SUPPLY_GDS_LAYER = (134, 0)
WIDE_LINE_UM = 5.0
WIDE_SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0
WIRE_OPENER = r"(\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b|\+ SHIELD \S+|\+ RECT\b|\+ POLYGON\b|\+ VIA\b)"
CLK_CHAINS = 7
REG_CLK_CHAIN = 7

# DEF orientations: R0 is N, MX is FS
MACROS = {
    "u_mem_hmean0": ("N", "north"),
    "u_mem_hmean1": ("N", "north"),
    "u_mem_hvar0": ("FS", "channel"),
    "u_mem_hvar1": ("FS", "channel"),
    "u_mem_peak": ("FS", "south"),
    "u_mem_base": ("FS", "south"),
}
PIN_SIDES = [
    ("afe_*", "south"),
    ("heater_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("servo_*", "west"),
    ("evt_*", "west"),
    ("reg_*", "west"),
    ("scan_*", "west"),
]

CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_FLOP = "sg13g2_sdf*"
SCAN_PATH_CELLS = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")

# spare clusters for metal-only changes, with the input pins of each kind
SPARE_NAME = re.compile(r"spare_(\d+)_")
SPARE_INPUTS = {
    "sg13g2_nand2_1": ("A", "B"),
    "sg13g2_nor2_1": ("A", "B"),
    "sg13g2_inv_1": ("A",),
    "sg13g2_mux2_1": ("A0", "A1", "S"),
    "sg13g2_buf_1": ("A",),
    "sg13g2_dfrbp_1": ("D", "CLK", "RESET_B"),
}
SPARE_CELLS = {"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 2, "sg13g2_mux2_1": 1, "sg13g2_buf_1": 1,
               "sg13g2_dfrbp_1": 1, "sg13g2_tielo": 3}
TIE_CELL = "sg13g2_tie"
TIE_FANOUT = 8


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def read_settings(path, level=None):
    environment = dict(os.environ)
    if level:
        environment["FLOW_LEVEL"] = level
    script = (
        f"source {{{path}}}\n"
        "foreach group [lsort [info globals]] {\n"
        "  if {![array exists ::$group]} continue\n"
        "  foreach key [lsort [array names ::$group]] {\n"
        "    puts \"$group\\t$key\\t[string trim [regsub -all {\\s+} [set ::${group}($key)] { }]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment)
    settings = {}
    for line in result.stdout.splitlines():
        group, key, value = line.split("\t", 2)
        settings[(group, key)] = value
    return settings


def tcl_list(value):
    return value.split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise SystemExit("check_floorplan: no cell sizes in the LEF files")
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "shapes": [], "polygons": [], "vias": {},
              "uses": {}}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"check_floorplan: {path} has no units or die area")
    scale = float(units.group(1))
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["name"] = name.group(1) if name else None
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("VIAS").split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if head:
            layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", statement))
            design["vias"][head.group(1)] = layers

    for statement in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "orient": place.group(4) if place else None,
                "raw": (int(place.group(2)), int(place.group(3))) if place else None,
            }

    for statement in section("PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        special = "+ SPECIAL" in statement
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name = match.group(1).replace("\\", "")
        design["pins"][name] = {"special": special, "shapes": []}
        for (layer, x1, y1, x2, y2), (px, py, _) in zip(layers, places or [("0", "0", "N")] * len(layers)):
            box = (
                (int(px) + min(int(x1), int(x2))) / scale,
                (int(py) + min(int(y1), int(y2))) / scale,
                (int(px) + max(int(x1), int(x2))) / scale,
                (int(py) + max(int(y1), int(y2))) / scale,
            )
            design["pins"][name]["shapes"].append((layer, box))
        if places:
            design["pins"][name]["at"] = (int(places[0][0]) / scale, int(places[0][1]) / scale)

    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            kind = match.group(2) or "PLACEMENT"
            design["blockages"].append((kind, tuple(int(value) / scale for value in match.groups()[2:])))

    for kind in ("SPECIALNETS", "NETS"):
        for statement in section(kind).split(";\n"):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = head.group(1)
            use = re.search(r"\+ USE (\w+)", statement)
            design["uses"][net] = use.group(1) if use else "SIGNAL"
            parts = re.split(WIRE_OPENER, statement)
            for opener, wire in zip(parts[1::2], parts[2::2]):
                tokens = wire.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                if opener in ("+ RECT", "+ POLYGON"):
                    corners = wire_points(tokens, scale)
                    if len(corners) < 2:
                        raise SystemExit(f"check_floorplan: {path}: unreadable shape of {net}: {wire.strip()[:60]}")
                    box = (min(x for x, _ in corners), min(y for _, y in corners),
                           max(x for x, _ in corners), max(y for _, y in corners))
                    design["shapes"].append((kind, net, layer, box))
                    design["polygons"].append((kind, net, layer, corners if opener == "+ POLYGON" else outline(box)))
                    continue
                if opener == "+ VIA":
                    for x, y in wire_points(tokens, scale):
                        for via_layer in design["vias"].get(layer, ()):
                            design["shapes"].append((kind, net, via_layer, (x, y, x, y)))
                    continue
                width = 0.0
                if kind == "SPECIALNETS" and len(tokens) > 1 and tokens[1].isdigit():
                    width = int(tokens[1]) / scale
                walk_wire(design, kind, net, layer, width, tokens, scale)
    return design


def wire_points(tokens, scale):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = points[-1] if points else (0.0, 0.0)
            if len(values) >= 2:
                points.append((last[0] if values[0] == "*" else int(values[0]) / scale,
                               last[1] if values[1] == "*" else int(values[1]) / scale))
            index = end + 1
        else:
            index += 1
    return points


# RECT adds a patch around the last point, and VIRTUAL moves to a point without a wire
def walk_wire(design, kind, net, layer, width, tokens, scale):
    half = width / 2
    last = None
    word = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if word == "RECT":
                if last is None or len(values) != 4:
                    raise SystemExit(f"check_floorplan: unreadable patch on {net}")
                x1, y1, x2, y2 = (int(value) / scale for value in values)
                design["shapes"].append((kind, net, layer, (last[0] + min(x1, x2), last[1] + min(y1, y2),
                                                            last[0] + max(x1, x2), last[1] + max(y1, y2))))
            elif len(values) >= 2:
                x = last[0] if values[0] == "*" and last else int(values[0]) / scale
                y = last[1] if values[1] == "*" and last else int(values[1]) / scale
                if last is not None and word != "VIRTUAL":
                    box = (min(last[0], x) - half, min(last[1], y) - half,
                           max(last[0], x) + half, max(last[1], y) + half)
                    design["shapes"].append((kind, net, layer, box))
                    if kind == "SPECIALNETS" and layer == SUPPLY_PIN_LAYER:
                        design["polygons"].append((kind, net, layer, outline(box)))
                elif last is None or word == "VIRTUAL":
                    design["shapes"].append((kind, net, layer, (x, y, x, y)))
                last = (x, y)
            word = None
        elif token == "+":
            index += 3
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "DO":
            index += 7
        elif token in ("RECT", "VIRTUAL"):
            word = token
            index += 1
        else:
            if token in design["vias"] and last is not None:
                for via_layer in design["vias"][token]:
                    design["shapes"].append((kind, net, via_layer, (last[0], last[1], last[0], last[1])))
            index += 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net.replace("\\", "").strip()
        instances[name.replace("\\", "")] = (master, pins)
    if not instances:
        raise SystemExit(f"check_floorplan: no instances in {path}")
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        assigns[left.replace("\\", "")] = right.replace("\\", "")
    return instances, assigns


def def_region(outlines, dbu):
    region = kdb.Region()
    for corners in outlines:
        region.insert(kdb.Polygon([kdb.Point(round(x / dbu), round(y / dbu)) for x, y in corners]))
    return region


def gds_region(path, top):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else None
    if cell is None:
        raise SystemExit(f"check_floorplan: {path} has no cell {top}")
    layer = layout.find_layer(*SUPPLY_GDS_LAYER)
    if layer is None:
        raise SystemExit(f"check_floorplan: {path} has no layer {SUPPLY_GDS_LAYER[0]}/{SUPPLY_GDS_LAYER[1]}")

    # the region reads the layout lazily, so it is flattened while the layout is still open
    region = kdb.Region(cell.begin_shapes_rec(layer))
    region.flatten()
    region.merge()
    return region, layout.dbu


# the kit's TM2.bR rule, for lines wider than 5 um that run side by side for over 50 um
def wide_line_spacing(region, dbu):
    region.merge()
    half = round(WIDE_LINE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    pairs = region.separation_check(wide, round(WIDE_SPACE_UM / dbu), False, kdb.Region.Euclidian, None,
                                    round(PARALLEL_RUN_UM / dbu) + 1, None, False)
    faults = []
    for marker in pairs.polygons().merged().each():
        box = marker.bbox()
        faults.append(f"({box.left * dbu:.2f} {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    return region.count(), faults


def read_abstract(path, top):
    """Obstruction and pin shapes of a block's abstract, by layer, in um."""
    size = None
    shapes = {}
    macro = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == top
            elif not macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise SystemExit(f"check_floorplan: unparsed line in {path}: {line.strip()}")
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "PATH"):
                raise SystemExit(f"check_floorplan: {words[0]} shapes in {path} are not read")
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                macro = False
    if size is None:
        raise SystemExit(f"check_floorplan: no MACRO {top} with a SIZE in {path}")
    return size, shapes


def outline(box):
    return [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--gds", help="also measure TopMetal2 spacing in this GDS")
    parser.add_argument("--lef", help="also hold the hand-off abstract to the keep-out")
    parser.add_argument("--targets-from", metavar="LEVEL", help="take the outline targets from this level's settings")
    parser.add_argument("--eco-spares", nargs="*", metavar="NAME",
                        help="spare cells that a metal-only ECO uses; none if given without names")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    report = Report()

    def setting(group, key, source=settings):
        if (group, key) not in source:
            raise SystemExit(f"check_floorplan: {arguments.settings} sets no {group}({key})")
        return source[(group, key)]

    targets = read_settings(arguments.settings, arguments.targets_from) if arguments.targets_from else settings

    def target(key, count):
        words = tcl_list(setting("outline", key, targets))
        if len(words) != count:
            raise SystemExit(f"check_floorplan: outline({key}) wants {count} values, not '{' '.join(words)}'")
        try:
            return [float(word) for word in words]
        except ValueError:
            raise SystemExit(f"check_floorplan: outline({key}) is not numeric: '{' '.join(words)}'")

    start_target, start_tolerance = target("start_utilization", 2)
    aspect_target, aspect_tolerance = target("aspect", 2)
    placed_ceiling = target("placed_utilization", 1)[0]
    spare_clusters = int(target("spare_clusters", 1)[0])
    print(f"targets of {arguments.targets_from or os.environ.get('FLOW_LEVEL') or setting('common', 'top')}: "
          f"start {start_target:g} +- {start_tolerance:g}%, aspect {aspect_target:g} +- {aspect_tolerance:g}, "
          f"placed at most {placed_ceiling:g}%, {spare_clusters} spare clusters")

    lef_files = [setting("common", "stdcell_lef")] + tcl_list(setting("common", "macro_lefs"))
    sizes = read_lef_sizes(lef_files)
    design = read_def(arguments.def_file)
    instances, assigns = read_netlist(arguments.netlist)
    synthesized, _ = read_netlist(arguments.synth_netlist)

    # settings against the targets
    utilization = float(setting("floorplan", "utilization")) * 100.0
    aspect = float(setting("floorplan", "aspect"))
    halo = float(setting("floorplan", "halo"))
    keepout = float(setting("floorplan", "keepout"))
    keepout_layers = tcl_list(setting("floorplan", "keepout_layers"))
    signal_top = setting("common", "signal_layers").split("-")[-1]
    chains = int(setting("scan", "clk_chains"))
    reg_chain = int(setting("scan", "reg_clk_chain"))
    faults = []
    if abs(utilization - start_target) > 1e-6:
        faults.append(f"utilization {utilization:g}%")
    if abs(aspect - aspect_target) > 1e-6:
        faults.append(f"aspect {aspect:g}")
    if halo < HALO_UM:
        faults.append(f"halo {halo:g} um")
    if keepout != KEEPOUT_UM:
        faults.append(f"keep-out {keepout:g} um")
    if set(KEEPOUT_LAYERS) - set(keepout_layers):
        faults.append(f"keep-out layers {' '.join(keepout_layers)}")
    if signal_top not in LAYER_ORDER or LAYER_ORDER.index(signal_top) > LAYER_ORDER.index(SIGNAL_TOP_LAYER):
        faults.append(f"signal layers up to {signal_top}")
    if setting("pdn", "pin_layer") != SUPPLY_PIN_LAYER:
        faults.append(f"supply pins on {setting('pdn', 'pin_layer')}")
    if chains != CLK_CHAINS or reg_chain != REG_CLK_CHAIN:
        faults.append(f"{chains} clk chains, reg_clk chain {reg_chain}")
    report.check("settings", not faults, "; ".join(faults) or "utilization, aspect, halo, keep-out, layers and chains as planned")

    # outline and utilization
    die = design["die"]
    margin_x = float(setting("floorplan", "core_margin_x"))
    margin_y = float(setting("floorplan", "core_margin_y"))
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows_inside = all(core[0] - 1e-6 <= x and right <= core[2] + 1e-6 and core[1] - 1e-6 <= y < core[3]
                      for x, y, right in design["rows"])
    report.check("core", rows_inside and bool(design["rows"]),
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(design['rows'])} rows")
    unknown = sorted({master for master, _ in synthesized.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF size for {', '.join(unknown[:5])}")
    start_area = sum(sizes[master][0] * sizes[master][1] for master, _ in synthesized.values())
    start = 100.0 * start_area / core_area
    shape = (core[2] - core[0]) / (core[3] - core[1])
    report.check("start utilization", abs(start - start_target) <= start_tolerance
                 and abs(shape - aspect_target) <= aspect_tolerance,
                 f"{start:.1f}% (target {start_target:g} +- {start_tolerance:g}), "
                 f"aspect {shape:.3f}")

    components = design["components"]
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    placed_area = 0.0
    for component in components.values():
        master = component["master"]
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for {master}")
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            placed_area += sizes[master][0] * sizes[master][1]
    placed = 100.0 * placed_area / core_area
    report.check("placed utilization", placed <= placed_ceiling and not unplaced,
                 f"{placed:.1f}% (at most {placed_ceiling:g}), {len(unplaced)} unplaced")

    # keep-out
    box = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    inside = []
    for name, component in components.items():
        if component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((component["x"], component["y"], component["x"] + width, component["y"] + height), box):
            inside.append(name)
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1.0), box)]
    low_shapes = [f"{net} on {layer}" for kind, net, layer, shape in design["shapes"]
                  if layer in KEEPOUT_LAYERS and overlaps(shape, box)]
    for name, pin in design["pins"].items():
        for layer, shape in pin["shapes"]:
            if layer in KEEPOUT_LAYERS and overlaps(shape, box):
                low_shapes.append(f"pin {name} on {layer}")
    covered = {kind for kind, rect in design["blockages"]
               if rect[0] <= box[0] + 1e-6 and rect[1] <= box[1] + 1e-6 and rect[2] >= box[2] - 1e-6 and rect[3] >= box[3] - 1e-6}
    missing = [kind for kind in ("PLACEMENT",) + KEEPOUT_LAYERS if kind not in covered]
    report.check("keep-out", not inside and not rows and not low_shapes and not missing,
                 f"{len(inside)} cells, {len(rows)} rows, {len(low_shapes)} shapes on Metal1 to Metal3, "
                 f"blockages missing: {' '.join(missing) or 'none'}"
                 + (f" ({', '.join((inside + low_shapes)[:3])})" if inside or low_shapes else ""))

    # macros
    found = {}
    faults = []
    for name, component in components.items():
        if component["master"] not in tcl_list(setting("common", "macros")):
            continue
        unit = re.split(r"[./]", name)[0]
        if unit not in MACROS:
            faults.append(f"unexpected macro {name}")
            continue
        found[unit] = component
    for unit, (orient, row) in MACROS.items():
        if unit not in found:
            faults.append(f"{unit} missing")
            continue
        component = found[unit]
        width, height = sizes[component["master"]]
        component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if component["orient"] != orient:
            faults.append(f"{unit} is {component['orient']}, not {orient}")
        if component["status"] != "FIXED":
            faults.append(f"{unit} is {component['status']}")
        if any(value % 5 for value in component["raw"]):
            faults.append(f"{unit} is off the manufacturing grid")
        if not (core[0] - 1e-6 <= component["box"][0] and component["box"][2] <= core[2] + 1e-6
                and core[1] - 1e-6 <= component["box"][1] and component["box"][3] <= core[3] + 1e-6):
            faults.append(f"{unit} lies outside the core")
    if not faults:
        for unit in ("u_mem_hmean0", "u_mem_hmean1"):
            if core[3] - found[unit]["box"][3] > 3.78 + 1e-6:
                faults.append(f"{unit} is not on the north edge")
        for unit in ("u_mem_peak", "u_mem_base"):
            if found[unit]["box"][1] - core[1] > 1e-6:
                faults.append(f"{unit} is not on the south edge")
        for upper, lower in (("u_mem_hmean0", "u_mem_hvar0"), ("u_mem_hmean1", "u_mem_hvar1")):
            channel = found[upper]["box"][1] - found[lower]["box"][3]
            if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                faults.append(f"channel of {channel:.1f} um under {upper}")
        if found["u_mem_peak"]["box"][2] >= found["u_mem_base"]["box"][0]:
            faults.append("u_mem_peak is not west of u_mem_base")
        units = list(found)
        for index, unit in enumerate(units):
            for other in units[index + 1:]:
                grown = tuple(value + delta for value, delta in zip(found[unit]["box"], (-HALO_UM, -HALO_UM, HALO_UM, HALO_UM)))
                if overlaps(grown, found[other]["box"]):
                    faults.append(f"{unit} and {other} closer than {HALO_UM:g} um")
                if overlaps(found[unit]["box"], box):
                    faults.append(f"{unit} in the keep-out")
    report.check("macros", not faults, "; ".join(faults) or "six macros fixed on the grid, oriented and spaced as planned")

    # pins
    faults = []
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_PIN_LAYER}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers))}")
            continue
        if "at" not in pin:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        if abs(x - die[0]) < 1.0:
            side = "west"
        elif abs(x - die[2]) < 1.0:
            side = "east"
        elif abs(y - die[1]) < 1.0:
            side = "south"
        else:
            side = "north"
        base = name.split("[")[0]
        wanted = next((target for pattern, target in PIN_SIDES if fnmatch.fnmatch(base, pattern)), None)
        if wanted is None:
            faults.append(f"{name} has no planned side")
        elif side != wanted:
            faults.append(f"{name} on the {side} edge")
        sides[name] = (side, x, y)
    if "u_mem_peak" in found and "u_mem_base" in found:
        for name, (side, x, y) in sides.items():
            if side == "south" and not found["u_mem_peak"]["box"][2] < x < found["u_mem_base"]["box"][0]:
                faults.append(f"{name} not between the south macros")
    scan = [y for name, (side, x, y) in sides.items() if name.startswith("scan_")]
    others = [y for name, (side, x, y) in sides.items() if side == "west" and not name.startswith("scan_")]
    if scan and others and min(scan) <= max(others):
        faults.append("scan pins not at the north end of the west edge")
    report.check("pin sides", not faults, "; ".join(faults[:5]) or f"{len(sides)} signal pins on their planned edges")

    # routing layers
    top = LAYER_ORDER.index(SIGNAL_TOP_LAYER)
    high = [f"{net} on {layer}" for kind, net, layer, _ in design["shapes"]
            if kind == "NETS" and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    for name, pin in design["pins"].items():
        if not pin["special"]:
            high += [f"pin {name} on {layer}" for layer, _ in pin["shapes"]
                     if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    high += [f"{net} on {layer}" for kind, net, layer, _ in design["shapes"]
             if kind == "SPECIALNETS" and layer == SUPPLY_PIN_LAYER and design["uses"].get(net) not in ("POWER", "GROUND")]
    report.check("routing layers", not high, ", ".join(high[:3]) or
                 f"no signal wire or pin above {SIGNAL_TOP_LAYER}, {SUPPLY_PIN_LAYER} for supply only")

    # TopMetal2 spacing, drawn from the DEF and read from the GDS
    outlines = [corners for _, _, layer, corners in design["polygons"] if layer == SUPPLY_PIN_LAYER]
    for pin in design["pins"].values():
        outlines += [outline(box) for layer, box in pin["shapes"] if layer == SUPPLY_PIN_LAYER]
    lines, faults = wide_line_spacing(def_region(outlines, 0.001), 0.001)
    report.check("TopMetal2 spacing", lines > 0 and not faults,
                 f"{lines} {SUPPLY_PIN_LAYER} shapes in the DEF, " + (f"{len(faults)} too close, such as {faults[0]}"
                 if faults else f"lines wider than {WIDE_LINE_UM:g} um at least {WIDE_SPACE_UM:g} um apart"))
    if arguments.gds:
        region, dbu = gds_region(arguments.gds, design["name"])
        lines, faults = wide_line_spacing(region, dbu)
        report.check("TopMetal2 in GDS", lines > 0 and not faults,
                     f"{lines} {SUPPLY_PIN_LAYER} shapes, " + (f"{len(faults)} too close, such as {faults[0]}"
                     if faults else f"lines wider than {WIDE_LINE_UM:g} um at least {WIDE_SPACE_UM:g} um apart"))

    # nets of the placed netlist
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    def clock_of(net):
        gated = False
        for _ in range(64):
            net = resolve(net)
            if net not in drivers:
                return net, gated
            name, _ = drivers[net]
            master, pins = instances[name]
            if master == CLOCK_GATE:
                gated = True
                net = pins.get("CLK", "")
            elif "A" in pins and len(pins) <= 3:
                net = pins["A"]
            else:
                return None, gated
        return None, gated

    # scan chains, followed through the buffers and inverter pairs that repair adds
    def through_buffers(net):
        reached = [(resolve(net), False)]
        for current, inverted in reached:
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin != "A":
                    continue
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pins.get("X"):
                    step = (resolve(pins["X"]), inverted)
                elif master.startswith("sg13g2_inv") and pins.get("Y"):
                    step = (resolve(pins["Y"]), not inverted)
                else:
                    continue
                if step not in reached:
                    reached.append(step)
        return [current for current, inverted in reached if not inverted]

    flops = {name: pins for name, (master, pins) in instances.items() if fnmatch.fnmatch(master, SCAN_FLOP)}
    plain = [name for name, (master, pins) in instances.items()
             if (re.match(r"sg13g2_df", master) or re.match(r"sg13g2_dl[^y]", master)) and not SPARE_NAME.match(name)]
    chained = set()
    faults = []
    lengths = {}
    for chain in range(CLK_CHAINS + 1):
        net = f"scan_in[{chain}]"
        members = []
        while True:
            followers = [name for reached in through_buffers(net) for name, pin in loads.get(reached, [])
                         if pin == "SCD" and name in flops]
            if len(followers) != 1:
                if len(followers) > 1:
                    faults.append(f"chain {chain} forks after {members[-1] if members else net}")
                break
            flop = followers[0]
            if flop in chained:
                faults.append(f"chain {chain} loops at {flop}")
                break
            members.append(flop)
            chained.add(flop)
            net = flops[flop].get("Q", "")
        port = f"scan_out[{chain}]"
        if not members or resolve(port) not in through_buffers(net):
            faults.append(f"chain {chain} does not reach {port}")
        domains = {clock_of(flops[flop].get("CLK", ""))[0] for flop in members}
        wanted = "reg_clk" if chain == REG_CLK_CHAIN else "clk"
        if members and domains != {wanted}:
            faults.append(f"chain {chain} clocked by {' '.join(sorted(str(domain) for domain in domains))}")
        if members:
            reached = through_buffers(flops[members[-1]].get("Q", ""))
            stage_loads = [(name, pin) for current in reached for name, pin in loads.get(current, [])
                           if pin != "SCD" and not (instances[name][0].startswith(SCAN_PATH_CELLS) and pin == "A")]
            if len(stage_loads) == 1 and stage_loads[0][1] == "D" and stage_loads[0][0] in flops:
                faults.append(f"chain {chain} ends on {members[-1]}, which feeds only {stage_loads[0][0]}")
        lengths[chain] = len(members)
    loose = sorted(set(flops) - chained)
    if loose:
        faults.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    clk_lengths = [lengths.get(chain, 0) for chain in range(CLK_CHAINS)]
    if max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"clk chains unbalanced: {clk_lengths}")
    enable_loads = loads.get(resolve("scan_en"), [])
    if len(enable_loads) > 8:
        faults.append(f"scan_en drives {len(enable_loads)} pins unbuffered")
    report.check("scan chains", not faults, "; ".join(faults[:4]) or
                 "lengths " + " ".join(str(lengths[chain]) for chain in sorted(lengths)))

    # clock gating
    allowed = tcl_list(setting("checks", "ungated_clk"))
    ungated = []
    used = set()
    for name, pins in flops.items():
        clock, gated = clock_of(pins.get("CLK", ""))
        if clock != "clk" or gated:
            continue
        pattern = next((pattern for pattern in allowed if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is None:
            ungated.append(name)
        else:
            used.add(pattern)
    unused = [pattern for pattern in allowed if pattern not in used]
    report.check("ungated registers", not ungated and not unused,
                 f"{len(ungated)} ungated clk registers outside the list"
                 + (f", such as {', '.join(sorted(ungated)[:4])}" if ungated else "")
                 + (f"; list entries that match nothing: {' '.join(unused)}" if unused else ""))

    # spare clusters
    macro_names = tcl_list(setting("common", "macros"))
    closed = [(component["x"] - HALO_UM, component["y"] - HALO_UM, component["x"] + sizes[component["master"]][0] + HALO_UM,
               component["y"] + sizes[component["master"]][1] + HALO_UM)
              for component in components.values() if component["master"] in macro_names and component["x"] is not None]
    closed.append((die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3]))
    clusters = {}
    faults = []
    eco_spares = set(arguments.eco_spares or [])
    for name in sorted(eco_spares):
        if name not in components or not SPARE_NAME.match(name) or components[name]["master"].startswith(TIE_CELL):
            faults.append(f"{name} is listed as used by the ECO but is no spare gate")
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        clusters.setdefault(int(match.group(1)), []).append(name)
        master = component["master"]
        if component["x"] is None:
            faults.append(f"{name} unplaced")
            continue
        width, height = sizes[master]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if any(overlaps(cell, area) for area in closed):
            faults.append(f"{name} in a macro halo or the keep-out")
        if master.startswith(TIE_CELL):
            continue
        # a spare that the ECO uses must drive a net and take no tie
        if name in eco_spares:
            pins = instances.get(name, ("", {}))[1]
            outputs = [net for pin, net in pins.items() if pin not in SPARE_INPUTS.get(master, ()) and net]
            if not any(loads.get(resolve(net)) for net in outputs):
                faults.append(f"{name} is listed as used by the ECO but drives nothing")
            continue
        if master not in SPARE_INPUTS:
            faults.append(f"{name} is an unplanned {master}")
            continue
        if name not in instances:
            faults.append(f"{name} missing from the netlist")
            continue
        pins = instances[name][1]
        for pin in SPARE_INPUTS[master]:
            driver = drivers.get(resolve(pins.get(pin, "")))
            if driver is None or not instances[driver[0]][0].startswith(TIE_CELL):
                faults.append(f"{name}/{pin} is not on a tie net")
        for pin, net in pins.items():
            if pin in SPARE_INPUTS[master] or not net:
                continue
            if loads.get(resolve(net)) or net in assigns or net in assigns.values():
                faults.append(f"{name}/{pin} drives {net}")
    for name, (master, pins) in instances.items():
        if SPARE_NAME.match(name) and name not in components:
            faults.append(f"{name} missing from the DEF")
        if SPARE_NAME.match(name) and master.startswith(TIE_CELL):
            for net in filter(None, pins.values()):
                tied = loads.get(resolve(net), [])
                if len(tied) > TIE_FANOUT:
                    faults.append(f"{name} drives {len(tied)} pins")
                faults += [f"{name} drives {load}/{pin}" for load, pin in tied if not SPARE_NAME.match(load)]
    if len(clusters) != spare_clusters:
        faults.append(f"{len(clusters)} clusters, not {spare_clusters}")
    kinds = sorted(SPARE_CELLS)
    short = {master: master.removeprefix("sg13g2_") for master in kinds}
    totals = {master: 0 for master in kinds}
    table = []
    for cluster in sorted(clusters):
        counts = {}
        for name in clusters[cluster]:
            counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        for master in sorted(set(counts) | set(SPARE_CELLS)):
            found_count, wanted = counts.get(master, 0), SPARE_CELLS.get(master, 0)
            if found_count < wanted:
                faults.append(f"cluster {cluster} lacks {wanted - found_count} {master}")
            elif found_count > wanted:
                faults.append(f"cluster {cluster} has {found_count - wanted} extra {master}")
        for master in kinds:
            totals[master] += counts.get(master, 0)
        placed_at = [(components[name]["x"], components[name]["y"]) for name in clusters[cluster]
                     if components[name]["x"] is not None]
        middle = (sum(x for x, _ in placed_at) / len(placed_at), sum(y for _, y in placed_at) / len(placed_at)) \
            if placed_at else (float("nan"), float("nan"))
        table.append(f"      {cluster:>3} {middle[0]:9.1f} {middle[1]:9.1f}  "
                     + " ".join(f"{counts.get(master, 0):>{len(short[master])}}" for master in kinds))
    used_text = ""
    if arguments.eco_spares is not None:
        used_text = (f"; used by the ECO: {len(eco_spares)}" + (f" ({', '.join(sorted(eco_spares))})" if eco_spares else "")
                     + f", spares left: {sum(totals.values()) - len(eco_spares)}")
    report.check("spare cells", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                 or f"{len(clusters)} clusters, " + ", ".join(f"{totals[master]} {master}" for master in kinds)
                 + f"; inputs on ties of at most {TIE_FANOUT} pins, outputs free" + used_text)
    print("  cluster      x_um      y_um  " + " ".join(short[master] for master in kinds))
    print("\n".join(table))

    # hand-off abstract: the lower layers open over the keep-out, the rest obstructed
    if arguments.lef:
        top = setting("common", "top")
        size, shapes = read_abstract(arguments.lef, top)
        nanometre = 1000
        whole = kdb.Region(kdb.Box(0, 0, round(size[0] * nanometre), round(size[1] * nanometre)))
        corner = kdb.Region(kdb.Box(round((size[0] - keepout) * nanometre), round((size[1] - keepout) * nanometre),
                                    round(size[0] * nanometre), round(size[1] * nanometre)))
        faults = []
        die_size = (die[2] - die[0], die[3] - die[1])
        if abs(size[0] - die_size[0]) > 1e-3 or abs(size[1] - die_size[1]) > 1e-3:
            faults.append(f"size {size[0]:g} x {size[1]:g} um, die {die_size[0]:g} x {die_size[1]:g} um")
        for layer in LAYER_ORDER:
            region = kdb.Region()
            for x0, y0, x1, y1 in shapes.get(layer, []):
                region.insert(kdb.Box(round(x0 * nanometre), round(y0 * nanometre), round(x1 * nanometre),
                                      round(y1 * nanometre)))
            region.merge()
            wanted = whole - corner if layer in keepout_layers else whole
            open_area = (wanted - region).area() / nanometre ** 2
            if open_area > 1e-6:
                faults.append(f"{layer} leaves {open_area:.1f} um2 of the outline open")
            if layer in keepout_layers:
                covered = (region & corner).area() / nanometre ** 2
                if covered > 1e-6:
                    faults.append(f"{layer} has {covered:.1f} um2 of shapes in the keep-out")
        report.check("hand-off LEF", not faults, "; ".join(faults[:4]) or
                     f"{' '.join(keepout_layers)} open over the {keepout:g} um keep-out, every layer obstructed elsewhere")

    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
