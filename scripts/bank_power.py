#!/usr/bin/env python3
"""Split the matched-filter bank's power of each bench run into multipliers, flops by group and clocks."""

import argparse
import os
import re
import sys

from check_floorplan import read_netlist
from check_power import GATE_CELLS, NAMES, OUTPUT_PINS, TREE_CELLS, clock_network, owners, read_nets, read_run

MODULE = "u_mf_bank"
COEFFICIENTS = re.compile(r"u_regs\.g_coef")
MACROS = "RM_IHPSG13_"

# registers by their name below the module, a template's own with its index
REGISTERS = (
    ("delay line", re.compile(r"delay\[\d+\]")),
    ("product", re.compile(r"g_template\[(?P<template>\d+)\]\.product")),
    ("accumulator", re.compile(r"g_template\[(?P<template>\d+)\]\.accumulator")),
    ("lane sum", re.compile(r"g_template\[(?P<template>\d+)\]\.lane_sum")),
    ("result", re.compile(r"g_template\[(?P<template>\d+)\]\.result")),
    ("tap state", re.compile(r"(tap|mac|sum_step|mag_step|mag_valid)$")),
)
GATES = (
    ("lane clocks", re.compile(r"g_template\[(?P<template>\d+)\]\.u_lane_gate\.u_cell$")),
    ("unit, delay, sum and magnitude clocks", re.compile(r"u_(unit|delay|sum|mag)_gate\.u_cell$")),
)

# logic by the registers that it feeds, the first that matches
LOGIC = (
    ("operand selects", "product"),
    ("accumulator adder", "accumulator"),
    ("lane sum hold", "lane sum"),
    ("magnitude", "result"),
    ("tap sequence", "tap state"),
    ("delay line input", "delay line"),
)
ROWS = ("multiplier array", "operand selects", "accumulator adder", "lane sum hold", "magnitude", "tap sequence",
        "delay line input", "gate enables", "scan and reset buffers", "delay line", "product", "accumulator",
        "lane sum", "result", "tap state", "lane clocks", "unit, delay, sum and magnitude clocks")
SUMMARY = (
    ("multipliers", ("multiplier array", "operand selects")),
    ("flops", ("delay line", "product", "accumulator", "lane sum", "result", "tap state")),
    ("lane clocks", ("lane clocks",)),
    ("other logic and clocks", ("accumulator adder", "lane sum hold", "magnitude", "tap sequence", "delay line input",
                                "gate enables", "scan and reset buffers", "unit, delay, sum and magnitude clocks")),
)
ROLES = {"D": "data", "GATE": "enable", "SCD": "scan", "SCE": "scan", "RESET_B": "reset"}


def fail(message):
    raise SystemExit(f"bank_power: {message}")


def match(patterns, local):
    for group, pattern in patterns:
        found = pattern.match(local)
        if found:
            template = found.groupdict().get("template")
            return group, None if template is None else int(template)
    return None


def register_group(local):
    return match(REGISTERS, re.sub(r"(\[\d+\])?\$.*$", "", local))


def local_name(name):
    return name[len(MODULE) + 1:] if name.startswith(MODULE + ".") else None


def is_register(pins):
    return "CLK" in pins and "Q" in pins and "GCLK" not in pins


def is_gate(master):
    return master.startswith(GATE_CELLS)


def is_logic(instance):
    master, pins = instance
    return not is_register(pins) and not is_gate(master) and not master.startswith(MACROS)


def connections(instances, assigns):
    drivers = {}
    loads = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            net = assigns.get(net, net)
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# a value for each cell of logic from those of the cells next to it, without recursion
def through_logic(instances, cells, neighbours, value):
    known = {}
    for top in cells:
        stack = [(top, False)]
        while stack:
            name, done = stack.pop()
            if not done:
                if name in known:
                    continue
                known[name] = None
                stack.append((name, True))
                stack += [(other, False) for other, _ in neighbours(name)
                          if is_logic(instances[other]) and other not in known]
                continue
            found = set()
            for other, pin in neighbours(name):
                if not is_logic(instances[other]):
                    found |= value(name, other, pin)
                elif known[other] is None:
                    fail(f"a loop of logic runs through {other}")
                else:
                    found |= known[other]
            known[name] = frozenset(found)
    return known


def endpoints(instances, loads, cells):
    """The registers and gates that each cell reaches through logic, by group and pin role."""

    def following(name):
        pins = instances[name][1]
        return [load for pin, net in pins.items() if pin in OUTPUT_PINS for load in loads.get(net, [])]

    def value(name, load, pin):
        master, pins = instances[load]
        if master.startswith(MACROS):
            return {("other unit", None, "data")}
        role = ROLES.get(pin)
        if role is None:
            fail(f"{name} reaches {load}/{pin}, a pin of no known role")
        local = local_name(load)
        if local is None:
            return {("other unit", None, role)}
        group = register_group(local) if is_register(pins) else ("gate", None)
        if group is None:
            fail(f"register {load} is in no group of the bank")
        return {group + (role,)}

    return through_logic(instances, cells, following, value)


def sources(instances, assigns, drivers, cells):
    """Which operands each cell reads through logic: the delay line, the coefficient registers."""

    def preceding(name):
        nets = [assigns.get(net, net) for pin, net in instances[name][1].items() if pin not in OUTPUT_PINS]
        return [(drivers[net], "") for net in nets if net in drivers]

    def value(name, driver, pin):
        local = local_name(driver)
        if local and is_register(instances[driver][1]) and (register_group(local) or ("",))[0] == "delay line":
            return {"delay"}
        if COEFFICIENTS.match(driver):
            return {"coefficient"}
        return set()

    return through_logic(instances, cells, preceding, value)


def logic_group(name, found):
    data = {(group, template) for group, template, role in found if role == "data" and group != "other unit"}
    for row, group in LOGIC:
        templates = {template for other, template in data if other == group}
        if templates:
            return row, templates.pop() if len(templates) == 1 else None
    if any(group == "gate" and role == "enable" for group, _, role in found):
        return "gate enables", None
    # buffers that reach the bank only at scan and reset pins, whatever else they feed
    bank = {role for group, _, role in found if group != "other unit"}
    if bank and bank <= {"scan", "reset"}:
        return "scan and reset buffers", None
    targets = ", ".join(sorted({f"{group} {role}" for group, _, role in found})) or "nothing"
    fail(f"{name} reaches {targets}, which no row of the bank takes")


def attribute(instances, assigns, owner, network):
    unit = f"{MODULE}.u_unit_gate.u_cell"
    if unit not in network["gates"]:
        fail(f"no unit gate {unit} on the clock trunk")
    clocks = network["gates"][unit][0]
    drivers, loads = connections(instances, assigns)

    # each clock cell of the branch goes with the nearest gate above it
    head = {}
    for name in clocks:
        cell = name
        while not is_gate(instances[cell][0]):
            net = instances[cell][1].get("A")
            net = assigns.get(net, net)
            if net not in drivers:
                fail(f"clock cell {name} hangs below no gate of the bank")
            cell = drivers[net]
        head[name] = cell

    bank = sorted({name for name, module in owner.items() if module == MODULE} | set(clocks))
    logic = [name for name in bank if name not in head and is_logic(instances[name])]
    reached = endpoints(instances, loads, logic)
    groups = {}
    for name in bank:
        master, pins = instances[name]
        if name in head:
            found = match(GATES, local_name(head[name]) or "")
            if found is None:
                fail(f"clock cell {name} hangs below {head[name]}, which is no gate of the bank")
        elif is_gate(master):
            fail(f"clock gate {name} is not on the bank's branch")
        elif is_register(pins):
            found = register_group(local_name(name) or "")
            if found is None:
                fail(f"register {name} is in no group of the bank")
        elif master.startswith(TREE_CELLS) and owner.get(name) == "(clock tree)":
            fail(f"clock cell {name} is not on the bank's branch")
        else:
            found = logic_group(name, reached[name])
        groups[name] = found

    # the cone of the product registers splits at the cells that read both operands
    selects = [name for name, (row, _) in groups.items() if row == "operand selects"]
    read = sources(instances, assigns, drivers, selects)
    for name in selects:
        if read[name] == {"delay", "coefficient"}:
            groups[name] = ("multiplier array", groups[name][1])
    return groups, set(clocks) - {name for name in bank if owner.get(name) == MODULE}


def table(run, path, groups, tree, templates, nets):
    power = run["power"]
    missing = sorted(name for name in groups if name not in power)
    if missing:
        fail(f"{path} has no figures for {' '.join(missing[:5])}")

    columns = ["shared"] + [f"template {t}" for t in range(templates)]
    sums = {row: [0.0] * len(columns) for row in ROWS}
    loads = {row: [0.0, 0.0] for row in ROWS}
    for name, (row, template) in groups.items():
        sums[row][0 if template is None else template + 1] += power[name][3]
    for net, (driver, _, _, density, _, pin_cap, wire_cap) in nets.items():
        instance = driver.rpartition("/")[0]
        if instance in groups:
            loads[groups[instance][0]][0] += pin_cap + wire_cap
            loads[groups[instance][0]][1] += (pin_cap + wire_cap) * density

    title = f"bank, {NAMES.get(run['name'], run['name'])}"
    print(f"{title:<40} " + " ".join(f"{column:>10}" for column in columns) + f" {'total':>9} {'load pF':>8} "
          f"{'toggle M/s':>10}   mW")
    for row in ROWS:
        cap, weighted = loads[row]
        print(f"{row:<40} " + " ".join(f"{value * 1e3:10.4f}" for value in sums[row])
              + f" {sum(sums[row]) * 1e3:9.4f} {cap * 1e12:8.3f} {weighted / cap / 1e6 if cap else 0.0:10.2f}")
    whole = [sum(sums[row][index] for row in ROWS) for index in range(len(columns))]
    print(f"{'total':<40} " + " ".join(f"{value * 1e3:10.4f}" for value in whole) + f" {sum(whole) * 1e3:9.4f}")
    print()
    for name, rows in SUMMARY:
        figures = [sum(sums[row][index] for row in rows) for index in range(len(columns))]
        print(f"{name:<40} " + " ".join(f"{value * 1e3:10.4f}" for value in figures) + f" {sum(figures) * 1e3:9.4f}")

    # the rows must hold the module as the power check counts it, with the clock buffers below its gates
    module = run["modules"].get(MODULE, 0.0)
    below = sum(power[name][3] for name in tree)
    if abs(module + below - sum(whole)) > 1e-6 * max(module, 1e-9):
        fail(f"{path}: the rows sum to {sum(whole) * 1e3:.4f} mW, the module and its clock buffers to "
             f"{(module + below) * 1e3:.4f} mW")
    asperity = run["modules"].get("u_asperity", 0.0)
    print(f"module {module * 1e3:.4f} mW and clock buffers below its gates {below * 1e3:.4f} mW; with u_asperity "
          f"({asperity * 1e3:.4f} mW), {(sum(whole) + asperity) / templates * 1e3:.4f} mW a template")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", action="append", required=True, help="RUN=FILE, once for each run")
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    owner = owners(instances, assigns)
    network = clock_network(instances, assigns)
    groups, tree = attribute(instances, assigns, owner, network)
    templates = {template for _, template in groups.values() if template is not None}
    if not templates or templates != set(range(max(templates) + 1)):
        fail(f"templates {sorted(templates)} in {arguments.netlist}")
    print(f"{MODULE}: {len(groups)} cells, {len(templates)} templates, {len(tree)} clock buffers below its gates")

    for entry in arguments.report:
        run, _, path = entry.partition("=")
        if not run or not path:
            fail(f"unparsed report '{entry}'")
        for suffix in ("", ".instances.json", ".groups.json", ".nets.tsv"):
            if not os.path.isfile(path + suffix):
                fail(f"{path + suffix} is missing")
        try:
            figures = read_run(path, owner)
        except ValueError as error:
            fail(f"{path}: unparsed figures ({error})")
        figures["name"] = run
        print()
        if figures["estimated"]:
            print("estimates: placement parasitics")
        table(figures, path, groups, tree, len(templates), read_nets(path + ".nets.tsv"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
