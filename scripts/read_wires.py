#!/usr/bin/env python3
"""Routed length from each memory's read-data pins to their capture flops, per macro."""

import argparse
import csv
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"
READ_PIN = re.compile(r"^A_DOUT\[(\d+)\]$")
# cells that repair can put between a read pin and its flop, with their input and output pins
PASS_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
FLOP_CELLS = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    raise SystemExit(f"read_wires: {text}")


def read_def(path):
    units = None
    masters = {}
    nets = {}
    by_pin = {}
    section = None
    current = None
    current_name = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                current = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "length": 0}
                    current_name = words[1]
                    nets[current_name] = current
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        current["pins"].append((instance, pin))
                        by_pin[(instance, pin)] = words[1]
                    continue
                if current is None:
                    continue
                if words[0] in ("+", "NEW") and any(word in ("ROUTED", "NEW", "FIXED") for word in words[:2]):
                    previous = None
                    for x, y in POINT.findall(line):
                        if previous is None:
                            previous = (int(x), int(y))
                            continue
                        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        current["length"] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                elif words[0] == "(":
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        current["pins"].append((instance, pin))
                        by_pin[(instance, pin)] = current_name
    if units is None or not masters or not nets:
        fail(f"{path} has no units, components or nets")
    return units, masters, nets, by_pin


def trace(net_name, masters, nets, by_pin, seen):
    """Length of each path from a read net to a flop's D pin, in database units."""
    ends = []
    net = nets[net_name]
    for instance, pin in net["pins"]:
        if instance == "PIN" or (instance, pin) in seen:
            continue
        master = masters.get(instance, "")
        if master.startswith(MACRO_PREFIX):
            continue
        if master.startswith(FLOP_CELLS) and pin == "D":
            ends.append((net["length"], instance))
            continue
        passed = [pins for prefix, pins in PASS_CELLS.items() if master.startswith(prefix)]
        if passed and pin == passed[0][1]:
            continue
        if passed and pin == passed[0][0]:
            seen.add((instance, pin))
            following = by_pin.get((instance, passed[0][1]))
            if following is None:
                fail(f"{instance} ({master}) drives no net")
            ends.extend((net["length"] + length, flop) for length, flop in trace(following, masters, nets, by_pin, seen))
            continue
        fail(f"read net {net_name} reaches {instance} ({master}) pin {pin}, which is neither a buffer nor a flop's D")
    return ends


def measure(path):
    units, masters, nets, by_pin = read_def(path)
    figures = {}
    for (instance, pin), net_name in by_pin.items():
        match = READ_PIN.match(pin)
        if not match or not masters.get(instance, "").startswith(MACRO_PREFIX):
            continue
        ends = trace(net_name, masters, nets, by_pin, set())
        if not ends:
            fail(f"{instance} {pin} reaches no capture flop")
        if nets[net_name]["length"] == 0:
            fail(f"net {net_name} of {instance} {pin} has no routed wire")
        figures.setdefault(instance, []).append(max(length for length, _ in ends) / units)
    if len(figures) != 6:
        fail(f"{path} has read pins of {len(figures)} macros, not 6")
    return {instance: (len(lengths), sum(lengths) / len(lengths), max(lengths)) for instance, lengths in figures.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--write", help="write the figures to this CSV as a reference")
    parser.add_argument("--reference", help="CSV of the reference layout; a longer mean or longest wire fails")
    parser.add_argument("--note", default="", help="first line of a written reference")
    arguments = parser.parse_args()

    figures = measure(arguments.def_file)
    if arguments.write:
        with open(arguments.write, "w", newline="") as handle:
            handle.write(f"# {arguments.note}\n")
            writer = csv.writer(handle)
            writer.writerow(["macro", "pins", "mean_um", "longest_um"])
            for instance in sorted(figures):
                pins, mean, longest = figures[instance]
                writer.writerow([instance, pins, f"{mean:.1f}", f"{longest:.1f}"])

    reference = {}
    if arguments.reference:
        try:
            with open(arguments.reference) as handle:
                rows = [line for line in handle if not line.startswith("#")]
        except OSError as error:
            fail(f"cannot read {arguments.reference}: {error}")
        for row in csv.DictReader(rows):
            reference[row["macro"]] = (int(row["pins"]), float(row["mean_um"]), float(row["longest_um"]))
        if set(reference) != set(figures):
            fail(f"{arguments.reference} names other macros: {' '.join(sorted(reference))}")

    failures = 0
    print(f"{'macro':<22} {'pins':>4} {'mean_um':>8} {'longest_um':>10}" + ("   reference mean, longest" if reference else ""))
    for instance in sorted(figures):
        pins, mean, longest = figures[instance]
        line = f"{instance:<22} {pins:>4} {mean:8.1f} {longest:10.1f}"
        if reference:
            ref_pins, ref_mean, ref_longest = reference[instance]
            longer = pins != ref_pins or mean > ref_mean + 0.05 or longest > ref_longest + 0.05
            failures += longer
            line += f"   {ref_mean:8.1f} {ref_longest:8.1f}  {'LONGER' if longer else 'ok'}"
        print(line)
    if reference:
        print(f"READ WIRES {'LONGER' if failures else 'NO LONGER'} than the reference ({failures} macros longer)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
