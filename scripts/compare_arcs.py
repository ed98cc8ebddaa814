#!/usr/bin/env python3
"""Port arcs of the block's timing views against those of a reference release, each table read at the point
that the delivered constraints' driver and load imply."""

import argparse
import bisect
import csv
import hashlib
import math
import re
import sys
from pathlib import Path

ARC_HEADER = ["corner", "port", "interface", "related_pin", "arc", "clock_transition_ns", "data_transition_ns",
              "load_pf", "rise_ns", "fall_ns"]

# timing_type, and for the output arcs whether the group is the early one, to the arc's name
ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "min_clock_tree_path": "clock_tree_min",
    "max_clock_tree_path": "clock_tree_max",
    "min_pulse_width": "min_pulse_width",
    "minimum_period": "minimum_period",
}

INTERFACES = ("afe", "heater", "servo", "evt", "reg", "scan")
CLOCKS_AND_RESETS = {"clk": "clocks", "reg_clk": "clocks", "rst_n": "resets", "reg_rst_n": "resets"}


class Unreadable(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\'$/]+|[{}();,:]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse_liberty(path):
    try:
        stream = list(tokens(Path(path).read_text()))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unreadable(f"{path}: ends inside a group")
        token = stream[position]
        if expected and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, found '{token}' at token {position}")
        position += 1
        return token

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while stream[position] != ";":
                    value.append(unquote(take()))
                take(";")
                group.attributes[word] = " ".join(value)
            elif following == "(":
                arguments = []
                while stream[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(unquote(token))
                take(")")
                if stream[position] == "{":
                    take("{")
                    group.groups.append(body(Group(word, arguments)))
                else:
                    if stream[position] == ";":
                        take(";")
                    group.complex.setdefault(word, []).append(arguments)
            else:
                raise Unreadable(f"{path}: statement '{word} {following}' not understood at token {position}")

    kind = take()
    take("(")
    names = []
    while stream[position] != ")":
        token = take()
        if token != ",":
            names.append(unquote(token))
    take(")")
    take("{")
    return body(Group(kind, names))


def numbers(text):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unreadable(f"numbers expected, found '{text}'")


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        if template is None and group.name() != "scalar":
            raise Unreadable(f"table template {group.name()} is not defined")
        self.variables = []
        self.indexes = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            source = group if f"index_{axis}" in group.complex else template
            self.variables.append(variable)
            self.indexes.append(numbers(source.complex[f"index_{axis}"][0][0]))
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise Unreadable(f"table {group.kind} holds no values")
        if len(self.variables) == 2:
            if len(rows) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in rows):
                raise Unreadable(f"table {group.kind} does not fit its template {group.name()}")
        else:
            rows = [value for row in rows for value in row]
            if len(rows) != (len(self.indexes[0]) if self.indexes else 1):
                raise Unreadable(f"table {group.kind} does not fit its template {group.name()}")
        self.values = rows

    # linear between the two nearest points of each axis, and beyond the ends along the outer two, as
    # the timer does
    @staticmethod
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def at(self, point):
        values = [point[variable] for variable in self.variables]
        if not self.variables:
            return self.values[0]
        if len(values) == 1:
            low, high, share = self.bracket(self.indexes[0], values[0])
            return self.values[low] + share * (self.values[high] - self.values[low])
        row_low, row_high, row_share = self.bracket(self.indexes[0], values[0])
        column_low, column_high, column_share = self.bracket(self.indexes[1], values[1])

        def along(row):
            return self.values[row][column_low] + column_share * (self.values[row][column_high] - self.values[row][column_low])
        return along(row_low) + row_share * (along(row_high) - along(row_low))


def templates_of(library):
    return {group.name(): group for group in library.children("lu_table_template")}


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


# driver

def driver_transitions(library_path, cell_name, pin_name):
    library = parse_liberty(library_path)
    templates = templates_of(library)
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if not cells:
        raise Unreadable(f"{library_path} holds no cell {cell_name}")
    pins = [pin for pin in pins_of(cells[0]) if pin.name() == pin_name]
    if not pins or not pins[0].children("timing"):
        raise Unreadable(f"{library_path}: {cell_name} has no timing on pin {pin_name}")
    timing = pins[0].children("timing")[0]
    tables = {}
    for edge in ("rise", "fall"):
        found = timing.children(f"{edge}_transition")
        if not found:
            raise Unreadable(f"{library_path}: {cell_name}/{pin_name} has no {edge}_transition")
        tables[edge] = Table(found[0], templates)
    return tables


def read_constraints(path):
    drivers = {}
    loads = {}
    try:
        text = Path(path).read_text().replace("\\\n", " ")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in text.splitlines():
        match = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]\s*$", line)
        ports = match and (match.group(1) or match.group(2)).split()
        if line.startswith("set_driving_cell"):
            cell = re.search(r"-lib_cell (\S+)", line)
            pin = re.search(r"-pin \{?(\w+)\}?", line)
            transitions = [float(value) for value in re.findall(r"-input_transition_(?:rise|fall) (\S+)", line)]
            if not (ports and cell and pin) or any(value != 0.0 for value in transitions):
                raise Unreadable(f"{path}: driver not understood: {line}")
            for port in ports:
                drivers[port] = (cell.group(1), pin.group(1))
        elif line.startswith("set_load"):
            value = re.search(r"set_load (?:-pin_load )?(\S+)", line)
            if not (ports and value):
                raise Unreadable(f"{path}: load not understood: {line}")
            for port in ports:
                loads[port] = float(value.group(1))
    if not drivers or not loads:
        raise Unreadable(f"{path} sets no drivers or no loads")
    return drivers, loads


def interface_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in CLOCKS_AND_RESETS:
        return CLOCKS_AND_RESETS[base]
    prefix = base.split("_")[0]
    if prefix in INTERFACES:
        return prefix
    raise Unreadable(f"port {port} belongs to no interface")


# the view's arcs at the constraints' point, one row a port and arc

def view_arcs(corner, view_path, constraints_path, driver_library):
    library = parse_liberty(view_path)
    templates = templates_of(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{view_path} holds {len(cells)} cells, expected one")
    drivers, loads = read_constraints(constraints_path)
    driver_tables = {}

    def port_transition(port, pin, edge):
        if port not in drivers:
            raise Unreadable(f"{constraints_path} gives no driver for {port}")
        if drivers[port] not in driver_tables:
            driver_tables[drivers[port]] = driver_transitions(driver_library, *drivers[port])
        capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "nan")))
        if not math.isfinite(capacitance):
            raise Unreadable(f"{view_path}: pin {port} states no capacitance")
        table = driver_tables[drivers[port]][edge]
        return table.at({"input_net_transition": 0.0, "total_output_net_capacitance": capacitance})

    pins = {pin.name(): pin for pin in pins_of(cells[0])}
    rows = []
    for port, pin in sorted(pins.items()):
        interface = interface_of(port)
        seen = set()
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ARC_NAMES:
                raise Unreadable(f"{view_path}: {port} has an arc of type {kind}")
            arc = ARC_NAMES[kind]
            if kind == "rising_edge":
                arc = "output_min" if "sdf_cond" in timing.attributes else "output_max"
            related = timing.attributes.get("related_pin", "")
            if (arc, related) in seen:
                raise Unreadable(f"{view_path}: {port} has two {arc} arcs from {related or 'its own pin'}")
            seen.add((arc, related))
            clock = related or port
            point = {"load_pf": "", "data_transition_ns": ""}
            values = {}
            for edge in ("rise", "fall"):
                found = [group for group in timing.groups if group.kind in (f"{edge}_constraint", f"cell_{edge}")]
                if len(found) > 1:
                    raise Unreadable(f"{view_path}: {port} {arc} has {len(found)} {edge} tables")
                if not found:
                    continue
                # a rising-edge arc starts at the clock's rising edge, and a clock pin's own arcs at its own edge
                clock_edge = edge if clock == port else "rise"
                clock_transition = port_transition(clock, pins[clock], clock_edge)
                lookup = {
                    "related_pin_transition": clock_transition,
                    "input_net_transition": clock_transition,
                }
                if pin.attributes.get("direction") == "input" and clock != port:
                    data_transition = port_transition(port, pin, edge)
                    lookup["constrained_pin_transition"] = data_transition
                    point["data_transition_ns"] = f"{data_transition:.4f}"
                if pin.attributes.get("direction") == "output":
                    if port not in loads:
                        raise Unreadable(f"{constraints_path} gives no load for {port}")
                    lookup["total_output_net_capacitance"] = loads[port]
                    point["load_pf"] = f"{loads[port]:.4f}"
                table = Table(found[0], templates)
                missing = [variable for variable in table.variables if variable not in lookup]
                if missing:
                    raise Unreadable(f"{view_path}: {port} {arc} is indexed by {', '.join(missing)}")
                values[edge] = f"{table.at(lookup):.4f}"
                point.setdefault("clock_transition_ns", f"{clock_transition:.4f}")
            if not values:
                raise Unreadable(f"{view_path}: {port} {arc} has no table")
            rows.append({
                "corner": corner, "port": port, "interface": interface, "related_pin": related, "arc": arc,
                "clock_transition_ns": point["clock_transition_ns"], "data_transition_ns": point["data_transition_ns"],
                "load_pf": point["load_pf"], "rise_ns": values.get("rise", ""), "fall_ns": values.get("fall", ""),
            })
        if not pin.children("timing"):
            rows.append({"corner": corner, "port": port, "interface": interface, "related_pin": "", "arc": "none",
                         "clock_transition_ns": "", "data_transition_ns": "", "load_pf": "", "rise_ns": "",
                         "fall_ns": ""})
    return rows


def view_name(args, corner):
    # the functional view carries no mode in its name
    return f"{args.top}_{corner}.lib" if args.mode == "func" else f"{args.top}_{args.mode}_{corner}.lib"


def build_arcs(args):
    rows = []
    for corner in args.corners:
        view = Path(args.views) / view_name(args, corner)
        library = args.driver_library.get(corner)
        if library is None:
            raise Unreadable(f"no driver library for the {corner} corner")
        rows += view_arcs(corner, view, Path(args.views) / f"{args.top}_{args.mode}.sdc", library)
    return rows


def read_reference(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ARC_HEADER:
        raise Unreadable(f"{path} is not a table of arcs")
    result = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(ARC_HEADER):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(ARC_HEADER)}")
        result.append(dict(zip(ARC_HEADER, row)))
    if not result:
        raise Unreadable(f"{path} holds no arc")
    return result


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in [header] + rows)


def write(args):
    rows = build_arcs(args)
    sources = " ".join(f"{Path(args.views).name}/{view_name(args, corner)} sha256 "
                       f"{hashlib.sha256((Path(args.views) / view_name(args, corner)).read_bytes()).hexdigest()[:12]}"
                       for corner in args.corners)
    with open(args.write, "w", newline="") as file:
        file.write(f"# {args.note}; {sources}\n")
        writer = csv.DictWriter(file, ARC_HEADER, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {args.write}: {len(rows)} arcs")
    return 0


def compare(args):
    reference = read_reference(args.reference)
    rows = build_arcs(args)

    def keyed(entries, side):
        result = {}
        for entry in entries:
            key = (entry["corner"], entry["port"], entry["related_pin"], entry["arc"])
            if key in result:
                raise Unreadable(f"{side}: {' '.join(key)} is given twice")
            result[key] = entry
        return result

    before = keyed(reference, args.reference)
    after = keyed(rows, args.views)
    failures = []
    corners_before = {key[0] for key in before}
    for corner in args.corners:
        if corner not in corners_before:
            failures.append(f"the reference holds no arc at the {corner} corner")
    unmatched = set()
    added = []
    for key in sorted(set(before) ^ set(after)):
        if key[0] not in args.corners:
            continue
        corner, port, related, arc = key
        name = f"{corner} {port} {arc}" + (f" from {related}" if related and related != port else "")
        if key not in after and port in args.added and arc == "none":
            continue
        if key not in after:
            failures.append(f"{name} is missing from the new views")
        elif port in args.added:
            added.append(after[key])
            continue
        else:
            failures.append(f"{name} is new, release {args.release} has no such arc")
        unmatched.add((corner, (before.get(key) or after[key])["interface"]))
    for port in args.added:
        if not any(entry["port"] == port for entry in added):
            failures.append(f"{port} is given as new, but the new views have no arc of it that the reference lacks")

    worst = {}
    moved = []
    for key in sorted(set(before) & set(after)):
        corner, port, related, arc = key
        if arc == "none":
            continue
        entry = worst.setdefault((corner, before[key]["interface"]), [0.0, "", 0])
        for edge in ("rise", "fall"):
            if not before[key][f"{edge}_ns"] and not after[key][f"{edge}_ns"]:
                continue
            if not before[key][f"{edge}_ns"] or not after[key][f"{edge}_ns"]:
                side = "the new views" if before[key][f"{edge}_ns"] else f"release {args.release}"
                failures.append(f"{corner} {port} {arc}: {side} have no {edge} table")
                continue
            try:
                difference = float(after[key][f"{edge}_ns"]) - float(before[key][f"{edge}_ns"])
            except ValueError:
                raise Unreadable(f"{corner} {port} {arc} {edge}: a value is not a number")
            entry[2] += 1
            if args.list_ps is not None and round(abs(difference) * 1000, 1) > args.list_ps:
                moved.append((before[key]["interface"], port, arc, related, corner, edge,
                              before[key][f"{edge}_ns"], after[key][f"{edge}_ns"], difference))
            if abs(difference) > abs(entry[0]):
                entry[0] = difference
                entry[1] = f"{port} {arc} {edge}"
            if args.limit_ns is not None and round(abs(difference), 4) > args.limit_ns:
                failures.append(f"{corner} {port} {arc} {edge}: {after[key][f'{edge}_ns']} ns against "
                                f"{before[key][f'{edge}_ns']} ns, {difference:+.4f} ns, over {args.limit_ns:g} ns")

    header = ["corner", "interface", "values", "largest_difference_ns", "where", "status"]
    lines = []
    for corner in args.corners:
        for interface in INTERFACES + ("clocks", "resets"):
            entry = worst.get((corner, interface))
            if entry is None:
                failures.append(f"{interface} has no arc at the {corner} corner")
                lines.append([corner, interface, 0, "", "", "missing"])
                continue
            if args.limit_ns is None:
                status = "reported"
            else:
                status = "fail" if round(abs(entry[0]), 4) > args.limit_ns else "ok"
            if (corner, interface) in unmatched:
                status = "arcs differ"
            lines.append([corner, interface, entry[2], f"{entry[0]:+.4f}", entry[1], status])
    limit = "no limit, differences reported" if args.limit_ns is None else f"limit {args.limit_ns:g} ns"
    print(f"port arcs of {args.views} against release {args.release} ({args.reference}), {limit}")
    print("each table read at the clock and data transitions of the constraints' driver and at their load")
    print()
    print(table(lines, header))
    if args.list_ps is not None:
        print()
        print(listing(moved, before, args))
    if args.added:
        print()
        print(f"arcs that release {args.release} does not have, of ports that it lacks or holds constant")
        rows = [[entry["corner"], entry["interface"], entry["port"], entry["arc"],
                 entry["related_pin"] if entry["related_pin"] != entry["port"] else "", entry["rise_ns"], entry["fall_ns"]]
                for entry in added]
        print(table(rows, ["corner", "interface", "port", "arc", "related_pin", "rise_ns", "fall_ns"]))
    for failure in failures[:args.show]:
        print(f"FAIL {failure}")
    if len(failures) > args.show:
        print(f"FAIL and {len(failures) - args.show} more")
    if failures:
        print(f"ARCS DIFFER: {len(failures)} failures")
    else:
        print("ARCS MATCH IN PINS AND KINDS" if args.limit_ns is None else "ARCS WITHIN LIMIT")
    return 1 if failures else 0


def port_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# every value that moved by more than the listing's threshold, then the count by interface
def listing(moved, before, args):
    interfaces = list(INTERFACES) + ["clocks", "resets"]
    corners = {corner: index for index, corner in enumerate(args.corners)}
    moved.sort(key=lambda item: (interfaces.index(item[0]), port_order(item[1]), item[2], item[3],
                                 corners[item[4]], item[5]))
    lines = [f"values that moved by more than {args.list_ps:g} ps against release {args.release}"]
    if moved:
        rows = [[interface, port, arc, related if related != port else "", corner, edge, reference, new,
                 f"{difference * 1000:+.1f}"]
                for interface, port, arc, related, corner, edge, reference, new, difference in moved]
        lines.append(table(rows, ["interface", "port", "arc", "related_pin", "corner", "edge", "reference_ns",
                                  "new_ns", "difference_ps"]))
    else:
        lines.append("none")
    lines.append("")
    ports = {}
    for corner, port, related, arc in before:
        if corner in corners:
            ports.setdefault(before[(corner, port, related, arc)]["interface"], set()).add(port)
    counts = []
    for interface in interfaces:
        entries = [item for item in moved if item[0] == interface]
        counts.append([interface, len(ports.get(interface, ())), len({item[1] for item in entries}), len(entries)])
    counts.append(["total", sum(row[1] for row in counts), sum(row[2] for row in counts), sum(row[3] for row in counts)])
    lines.append(table(counts, ["interface", "ports", "ports_moved", "values_moved"]))
    return "\n".join(lines)


def library_pair(text):
    corner, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"CORNER=LIBERTY expected, found {text}")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="hand-off folder with the Liberty views and the mode's SDC")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--driver-library", nargs="+", type=library_pair, required=True, metavar="CORNER=LIBERTY",
                        help="the library of the driving cell at each corner")
    parser.add_argument("--reference", help="arcs of the reference release")
    parser.add_argument("--release", default="1.0")
    parser.add_argument("--limit-ns", type=float)
    parser.add_argument("--no-limit", action="store_true", help="report the differences without a bound on them")
    parser.add_argument("--show", type=int, default=40, help="failures printed at most")
    parser.add_argument("--list-ps", type=float, help="list every value that moved by more than this against the reference")
    parser.add_argument("--added", action="append", default=[], metavar="PORT",
                        help="a port that the reference lacks or holds constant, whose new arcs are listed rather than failed")
    parser.add_argument("--write", help="write the views' arcs as a reference instead")
    parser.add_argument("--note", help="first line of the written reference, which says how it was made")
    args = parser.parse_args()
    args.driver_library = dict(args.driver_library)
    if bool(args.write) == bool(args.reference) or (args.write and not args.note) \
            or (args.reference and (args.limit_ns is None) == (not args.no_limit)):
        parser.error("give --write with --note, or --reference with either --limit-ns or --no-limit")
    try:
        return write(args) if args.write else compare(args)
    except Unreadable as error:
        print(f"compare_arcs: {error}")
        print("ARCS NOT COMPARED")
        return 1


if __name__ == "__main__":
    sys.exit(main())
