#!/usr/bin/env python3
"""Report the power of the bench runs by module, memory, clock branch and memory pin group, and hold the
standard cells to the ratios."""

import argparse
import json
import os
import re
import sys
from collections import Counter

from check_floorplan import read_netlist
from pin_activity import read_activity

REFERENCE = "workload"
TARGETS = {"track": 0.55, "unloaded": 0.15}
NAMES = {
    "workload": "touchdown search",
    "search": "touchdown search, all templates",
    "track": "track following",
    "unloaded": "heads unloaded",
    "strobing": "strobing, proc_en low",
    "shift": "scan shift",
}
AGREEMENT = 0.01
GROUP_AGREEMENT = 0.001
OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CLOCK_PINS = ("CLK", "A_CLK")
TREE_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
GATE_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp")
CLOCK_PORTS = ("clk", "reg_clk")
MEMORY_GROUPS = {
    "clock": "clock (A_CLK)",
    "address": "address (A_ADDR)",
    "data": "data (A_DIN)",
    "controls": "controls (A_MEN, A_WEN, A_REN, A_BM, ...)",
}
TOP_NETS = 30
# antenna diodes load a net without owning it, the clock nets included
DIODES = ("sg13g2_antenna",)
MICROSECONDS = {"s": 1e6, "ms": 1e3, "us": 1.0, "ns": 1e-3, "ps": 1e-6, "fs": 1e-9}


# a cell belongs to the first u_ instance on its path, such as g_harm_port[0].u_port
def module_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0] if len(parts) > 1 else None


# synthesis names its gates without their module, so each goes to the module of the nearest named cells it drives
def owners(instances, assigns):
    loads = {}
    for name, (master, pins) in instances.items():
        if master.startswith(DIODES):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(assigns.get(net, net), []).append((name, pin))

    # unnamed buffers, inverters and delay cells that drive only clock pins and each other form the clock tree
    owner = {}
    tree = True
    while tree:
        tree = False
        for name, (master, pins) in instances.items():
            if name in owner or module_of(name) or not master.startswith(TREE_CELLS):
                continue
            reached = [load for pin, net in pins.items() if pin in OUTPUT_PINS
                       for load in loads.get(assigns.get(net, net), [])]
            if reached and all(pin in CLOCK_PINS or owner.get(load) == "(clock tree)" for load, pin in reached):
                owner[name] = "(clock tree)"
                tree = True

    for name, (master, pins) in instances.items():
        if name in owner:
            continue
        if module_of(name):
            owner[name] = module_of(name)
            continue
        nets = [assigns.get(net, net) for pin, net in pins.items() if pin in OUTPUT_PINS]
        reached = [load for net in nets for load in loads.get(net, [])]
        seen = set()
        found = Counter()
        for _ in range(64):
            found = Counter(module_of(load) for load, _ in reached if module_of(load))
            if found or not reached:
                break
            seen.update(load for load, _ in reached)
            nets = sorted({assigns.get(net, net) for load, _ in reached
                           for pin, net in instances[load][1].items() if pin in OUTPUT_PINS})
            reached = [item for net in nets for item in loads.get(net, []) if item[0] not in seen]
        owner[name] = min(found.items(), key=lambda item: (-item[1], item[0]))[0] if found else "(ports)"
    return owner


def clock_network(instances, assigns):
    loads = {}
    for name, (master, pins) in instances.items():
        if master.startswith(DIODES):
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(assigns.get(net, net), []).append((name, pin))

    def output(name):
        nets = [assigns.get(net, net) for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
        if len(nets) != 1:
            raise SystemExit(f"check_power: clock cell {name} has {len(nets)} outputs")
        return nets[0]

    def role(net, name, pin):
        master = instances[name][0]
        if master.startswith(TREE_CELLS) and pin == "A":
            return "buffer"
        if master.startswith(GATE_CELLS) and pin == "CLK":
            return "gate"
        if pin in CLOCK_PINS:
            return "macro" if pin == "A_CLK" else "register"
        raise SystemExit(f"check_power: clock net {net} reaches {name}/{pin} ({master}), which is neither a clock "
                         f"buffer, inverter, delay cell or gate nor a clock pin")

    # every clock cell from a cell down, and the clock pins that they reach
    def below(top):
        cells = []
        sinks = Counter()
        stack = [top]
        while stack:
            name = stack.pop()
            if name in cells:
                raise SystemExit(f"check_power: the clock reaches {name} twice below {top}")
            cells.append(name)
            net = output(name)
            for load, pin in loads.get(net, []):
                kind = role(net, load, pin)
                if kind in ("buffer", "gate"):
                    stack.append(load)
                else:
                    sinks[kind] += 1
        return cells, sinks

    for port in CLOCK_PORTS:
        if port not in loads:
            raise SystemExit(f"check_power: nothing in the netlist hangs on the clock port {port}")

    # the trunk ends at gates, registers and the head of the branch that reaches only memories
    trunk = []
    gates = {}
    memory = []
    registers = 0
    nets = ["clk"]
    while nets:
        net = nets.pop()
        for load, pin in loads.get(net, []):
            kind = role(net, load, pin)
            if kind == "register":
                registers += 1
                continue
            if kind == "macro":
                raise SystemExit(f"check_power: memory clock pin {load}/{pin} hangs on the trunk net {net}")
            cells, sinks = below(load)
            if sinks["macro"] and not sinks["register"]:
                memory.append((load, cells, sinks["macro"]))
            elif kind == "gate":
                if sinks["macro"]:
                    raise SystemExit(f"check_power: the unit gate {load} clocks memories and registers")
                gates[load] = (cells, sinks["register"])
            else:
                trunk.append(load)
                nets.append(output(load))

    macros = sum(1 for master, _ in instances.values() if master.startswith("RM_IHPSG13_"))
    if len(memory) != 1 or memory[0][2] != macros:
        found = ", ".join(f"{head} with {count}" for head, _, count in memory) or "none"
        raise SystemExit(f"check_power: expected one clk branch to all {macros} memories, found {found}")
    reg_cells = []
    reg_registers = 0
    for load, pin in loads["reg_clk"]:
        kind = role("reg_clk", load, pin)
        if kind in ("buffer", "gate"):
            cells, sinks = below(load)
            if sinks["macro"]:
                raise SystemExit(f"check_power: reg_clk reaches memories below {load}")
            reg_cells += cells
            reg_registers += sinks["register"]
        elif kind == "register":
            reg_registers += 1
        else:
            raise SystemExit(f"check_power: reg_clk reaches the memory clock pin {load}/{pin}")

    everything = trunk + memory[0][1] + reg_cells + [cell for cells, _ in gates.values() for cell in cells]
    if len(set(everything)) != len(everything):
        raise SystemExit("check_power: a clock cell falls in two branches")
    return {
        "trunk": trunk,
        "registers": registers,
        "gates": gates,
        "memory_head": memory[0][0],
        "memory": memory[0][1],
        "reg_clk": reg_cells,
        "reg_clk_registers": reg_registers,
        "cells": set(everything),
    }


# the power report escapes brackets in instance names, which JSON does not allow
def read_json(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_power: {path} is missing")
    with open(path) as handle:
        text = handle.read()
    return json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "", text))


def read_run(path, owner):
    with open(path) as handle:
        text = handle.read()
    lines = {}
    for key in ("parasitics", "corner", "constraints", "bench", "window", "saif", "activity", "macros"):
        match = re.search(rf"^{key} (.*)$", text, re.M)
        if not match:
            raise SystemExit(f"check_power: {path} lacks its {key} line")
        lines[key] = match.group(1).strip()
    parasitics = re.match(r"(extracted|estimated) (\S+)$", lines["parasitics"])
    activity = re.match(r"(\d+) of (\d+) pins$", lines["activity"])
    window = re.match(r"(\d+) (\d+) (s|ms|us|ns|ps|fs)$", lines["window"])
    saif = lines["saif"].split()
    if not parasitics or not activity or not window or len(saif) != 2:
        raise SystemExit(f"check_power: {path}: unparsed parasitics, window, saif or activity line")
    macros = set(lines["macros"].split())
    if not macros:
        raise SystemExit(f"check_power: {path} names no macros")

    groups = read_json(path + ".groups.json")
    instances = read_json(path + ".instances.json")
    from_groups = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]

    modules = {}
    memories = {}
    power = {}
    for instance in instances:
        name = instance["name"]
        power[name] = tuple(instance[key] for key in ("internal", "switching", "leakage", "total"))
        if name in macros:
            memories[name] = instance["total"]
            continue
        if name not in owner:
            raise SystemExit(f"check_power: {path}: {name} is not in the netlist")
        module = owner[name]
        modules[module] = modules.get(module, 0.0) + instance["total"]
    if set(memories) != macros:
        raise SystemExit(f"check_power: {path} has no instance figures for {' '.join(sorted(macros - set(memories)))}")
    cells = sum(modules.values())
    if from_groups <= 0.0 or abs(cells - from_groups) > AGREEMENT * from_groups:
        raise SystemExit(f"check_power: {path}: instances sum to {cells * 1e3:.4f} mW, groups give "
                         f"{from_groups * 1e3:.4f} mW")
    if abs(sum(memories.values()) - groups["Macro"]["total"]) > AGREEMENT * groups["Macro"]["total"] + 1e-9:
        raise SystemExit(f"check_power: {path}: the memories sum to {sum(memories.values()) * 1e3:.4f} mW, "
                         f"groups give {groups['Macro']['total'] * 1e3:.4f} mW")
    return {
        "path": path,
        "cells": cells,
        "macros": groups["Macro"]["total"],
        "groups": groups,
        "power": power,
        "saif": saif,
        "memories": memories,
        "modules": modules,
        "estimated": parasitics.group(1) == "estimated",
        "parasitics": parasitics.group(2),
        "corner": lines["corner"],
        "constraints": lines["constraints"],
        "bench": lines["bench"],
        "window_us": int(window.group(1)) * int(window.group(2)) * MICROSECONDS[window.group(3)],
        "activity": (int(activity.group(1)), int(activity.group(2))),
    }


def total(power, cells):
    return tuple(sum(power[cell][index] for cell in cells) for index in range(4))


def clock_branches(run, network):
    power = run["power"]
    missing = sorted(network["cells"] - set(power))
    if missing:
        raise SystemExit(f"check_power: {run['path']} has no figures for clock cells {' '.join(missing[:5])}")
    gates = network["gates"]
    own = (sum(power[gate][0] for gate in gates), 0.0, sum(power[gate][2] for gate in gates))
    rows = [
        ("clk trunk", "", len(network["trunk"]), network["registers"], total(power, network["trunk"])),
        ("unit gate cells", "", len(gates), 0, own + (own[0] + own[2],)),
        (f"memory branch from {network['memory_head']}", "", len(network["memory"]), 0,
         total(power, network["memory"])),
    ]

    # a gate's switching is its GCLK net, so it heads the branch, and its clock pin stays with the gate cells
    branches = []
    for gate, (cells, registers) in gates.items():
        below = total(power, [cell for cell in cells if cell != gate])
        switching = power[gate][1]
        figures = (below[0], below[1] + switching, below[2], below[3] + switching)
        branches.append((gate, module_of(gate), len(cells), registers, figures))
    rows += sorted(branches, key=lambda row: (-row[4][3], row[0]))
    rows.append(("reg_clk tree", "", len(network["reg_clk"]), network["reg_clk_registers"],
                 total(power, network["reg_clk"])))

    figures = tuple(sum(row[4][index] for row in rows) for index in range(4))
    clock = run["groups"]["Clock"]["total"]
    if abs(figures[3] - clock) > AGREEMENT * clock:
        raise SystemExit(f"check_power: {run['path']}: the clock network sums to {figures[3] * 1e3:.4f} mW, "
                         f"the Clock group gives {clock * 1e3:.4f} mW")
    return rows, figures


def memory_groups(run):
    passes = {}
    for group in ("all",) + tuple(MEMORY_GROUPS):
        instances = read_json(f"{run['path']}.memories.{group}.json")
        if {instance["name"] for instance in instances} != set(run["memories"]):
            raise SystemExit(f"check_power: {run['path']}.memories.{group}.json does not cover the memories")
        passes[group] = (sum(item["internal"] for item in instances), sum(item["leakage"] for item in instances))

    # the pass with every pin set again from the SAIF must give the memories' power as reported
    whole = sum(passes["all"])
    if abs(whole - run["macros"]) > GROUP_AGREEMENT * run["macros"] + 1e-9:
        raise SystemExit(f"check_power: {run['path']}: the memories draw {whole * 1e3:.4f} mW with their pins set "
                         f"from the SAIF, {run['macros'] * 1e3:.4f} mW as read")

    # each pass toggles A_CLK and one group, so the clock's share comes off the others
    clock = passes["clock"][0]
    shares = {MEMORY_GROUPS["clock"]: clock}
    for group in ("address", "data", "controls"):
        shares[MEMORY_GROUPS[group]] = passes[group][0] - clock
    shares["leakage"] = passes["clock"][1]
    if abs(sum(shares.values()) - whole) > GROUP_AGREEMENT * whole + 1e-9:
        raise SystemExit(f"check_power: {run['path']}: the memories' pin groups sum to "
                         f"{sum(shares.values()) * 1e3:.4f} mW, all pins together give {whole * 1e3:.4f} mW")
    return shares


def read_nets(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_power: {path} is missing")
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "cell", "density", "duty", "origin", "pin_cap", "wire_cap"]:
            raise SystemExit(f"check_power: {path}:1: unparsed header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                net, driver, cell, density, duty, origin, pin_cap, wire_cap = fields
                figures = (float(density), float(duty), float(pin_cap), float(wire_cap))
            except ValueError:
                raise SystemExit(f"check_power: {path}:{number}: unparsed line: {line.strip()[:80]}")
            nets[net.replace("\\", "")] = (driver.replace("\\", ""), cell, origin) + figures
    if not nets:
        raise SystemExit(f"check_power: {path} lists no nets")
    return nets


def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise SystemExit(f"check_power: {path} is missing")
    scale = None
    names = {}
    caps = {}
    mapping = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line[1:2].isdigit():
                if mapping:
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in ("PF", "FF"):
                    raise SystemExit(f"check_power: {path}: unknown capacitance unit {unit}")
                scale = float(value) * (1e-12 if unit.upper() == "PF" else 1e-15)
            elif line.startswith("*D_NET"):
                key, cap = line.split()[1:3]
                name = names.get(key, key).replace("\\", "")
                if name in wanted:
                    caps[name] = float(cap)
            else:
                mapping = line.startswith("*NAME_MAP")
    if scale is None:
        raise SystemExit(f"check_power: {path} has no *C_UNIT")
    return {name: cap * scale for name, cap in caps.items()}


def read_rates(path, scope):
    if not os.path.isfile(path):
        raise SystemExit(f"check_power: {path} is missing")
    header, nets = read_activity(path, scope.split("/"))
    fields = dict(line.strip("()").partition(" ")[::2] for line in header)
    timescale = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", fields.get("TIMESCALE", ""))
    if not timescale or not fields.get("DURATION", "").isdigit():
        raise SystemExit(f"check_power: {path} lacks a TIMESCALE or DURATION")
    seconds = int(fields["DURATION"]) * int(timescale.group(1)) * MICROSECONDS[timescale.group(2)] * 1e-6
    return {net: int(figures[3]) / seconds for net, figures in nets.items()}


# the analysis books a cell's switching on its outputs in proportion to load times toggle rate
def top_nets(run, owner, network, count):
    branch = {cell: "(clk trunk)" for cell in network["trunk"]}
    branch.update({cell: "(memory branch)" for cell in network["memory"]})
    branch.update({cell: "(reg_clk tree)" for cell in network["reg_clk"]})
    for gate, (cells, _) in network["gates"].items():
        branch.update({cell: f"{module_of(gate)}, clock" for cell in cells})
    nets = read_nets(run["path"] + ".nets.tsv")
    weights = {}
    for net, (driver, _, _, density, _, pin_cap, wire_cap) in nets.items():
        instance = driver.rpartition("/")[0]
        weights.setdefault(instance, []).append((net, (pin_cap + wire_cap) * density))
    switching = {}
    for instance, outputs in weights.items():
        if instance not in run["power"]:
            raise SystemExit(f"check_power: {run['path']}: no figures for {instance}")
        whole = sum(weight for _, weight in outputs)
        for net, weight in outputs:
            switching[net] = run["power"][instance][1] * weight / whole if whole else 0.0
    chosen = sorted(switching, key=lambda net: (-switching[net], net))[:count]

    # placement estimates have no SPEF to hold the analysis to
    if run["estimated"]:
        caps = {net: nets[net][6] for net in chosen}
    else:
        caps = read_spef(run["parasitics"], set(chosen))
    rates = read_rates(*run["saif"])
    rows = []
    for net in chosen:
        driver, cell, origin, density, _, pin_cap, wire_cap = nets[net]
        if net not in caps:
            raise SystemExit(f"check_power: net {net} is missing from {run['parasitics']}")
        if net not in rates:
            raise SystemExit(f"check_power: net {net} is missing from {run['saif'][0]}")
        if abs(caps[net] - wire_cap) > AGREEMENT * wire_cap + 1e-18:
            raise SystemExit(f"check_power: net {net}: {caps[net] * 1e15:.3f} fF in the SPEF, "
                             f"{wire_cap * 1e15:.3f} fF in the analysis")
        if origin == "saif" and abs(rates[net] - density) > AGREEMENT * density + 1.0:
            raise SystemExit(f"check_power: net {net}: {rates[net]:.4g} toggles/s in the SAIF, "
                             f"{density:.4g} in the analysis")
        instance = driver.rpartition("/")[0]
        rows.append((net, switching[net], caps[net], pin_cap, rates[net], density, origin, driver, cell,
                     branch.get(instance, owner.get(instance, ""))))
    return rows


def print_branches(run, rows, figures):
    print(f"{'clock branch, ' + NAMES[run]:<44} {'module':<22} {'cells':>5} {'regs':>5} "
          f"{'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}   mW")
    for name, module, cells, registers, power in rows:
        print(f"{name:<44} {module:<22} {cells:5d} {registers:5d} " + " ".join(f"{value * 1e3:9.4f}" for value in power))
    print(f"{'clock network':<44} {'':<22} {'':>5} {'':>5} " + " ".join(f"{value * 1e3:9.4f}" for value in figures))


def print_nets(run, rows):
    print(f"{'net, ' + NAMES[run]:<30} {'mW':>7} {'wire fF':>8} {'pins fF':>8} {'saif M/s':>9} {'used M/s':>9} "
          f"{'from':<5} {'driver':<34} {'cell':<14} module")
    for net, switching, cap, pin_cap, rate, density, origin, driver, cell, module in rows:
        print(f"{net:<30} {switching * 1e3:7.4f} {cap * 1e15:8.2f} {pin_cap * 1e15:8.2f} {rate / 1e6:9.3f} "
              f"{density / 1e6:9.3f} {origin:<5} {driver:<34} {cell:<14} {module}")


def same(runs, key):
    values = {run[key] for run in runs.values()}
    if len(values) != 1:
        raise SystemExit(f"check_power: the runs differ in their {key}: {' | '.join(sorted(values))}")
    return values.pop()


def table(runs, title, key, width=24, digits=3, ordered=False):
    first = next(iter(runs.values()))[key]
    names = list(first) if ordered else sorted(first, key=lambda name: -first[name])
    names += sorted({name for run in runs.values() for name in run[key]} - set(names))
    print(f"{title:<{width}} " + " ".join(f"{run:>9}" for run in runs) + "   mW")
    for name in names:
        print(f"{name:<{width}} " + " ".join(f"{run[key].get(name, 0.0) * 1e3:9.{digits}f}" for run in runs.values()))
    print(f"{'total':<{width}} " + " ".join(f"{sum(run[key].values()) * 1e3:9.{digits}f}" for run in runs.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="RUN=FILE, once for each run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", metavar="RUN", help=f"run whose {TOP_NETS} nets of most switching power are listed")
    parser.add_argument("--limit", action="append", default=[], metavar="RUN=MW", help="ceiling on a run's cells")
    parser.add_argument("--macro-limit", action="append", default=[], metavar="RUN=MW",
                        help="ceiling on a run's memories")
    parser.add_argument("--no-targets", action="store_true", help="report the ratios without judging them")
    parser.add_argument("--reference", default="workload", choices=("workload", "search"),
                        help="touchdown-search run that the ratios divide by")
    arguments = parser.parse_args()
    global REFERENCE
    REFERENCE = arguments.reference

    instances, assigns = read_netlist(arguments.netlist)
    owner = owners(instances, assigns)
    network = clock_network(instances, assigns)
    runs = {}
    for entry in arguments.report:
        run, _, path = entry.partition("=")
        if run not in NAMES or not path or run in runs:
            raise SystemExit(f"check_power: unknown or repeated run in '{entry}'")
        runs[run] = read_run(path, owner)
    if arguments.nets and arguments.nets not in runs:
        raise SystemExit(f"check_power: --nets names {arguments.nets}, which is not among the runs")
    limits = []
    for kind, entries in (("cells", arguments.limit), ("macros", arguments.macro_limit)):
        for entry in entries:
            run, _, value = entry.partition("=")
            try:
                limits.append((kind, run, float(value)))
            except ValueError:
                raise SystemExit(f"check_power: unparsed limit '{entry}'")
            if run not in runs:
                raise SystemExit(f"check_power: limit '{entry}' names a run that was not given")
    ratios = [run for run in TARGETS if run in runs and not arguments.no_targets]
    if ratios and REFERENCE not in runs:
        raise SystemExit(f"check_power: {' '.join(ratios)} need the {REFERENCE} run")

    estimated = any(run["estimated"] for run in runs.values())
    note = " (estimates: placement parasitics)" if estimated else ""
    print(f"power on the final netlist{note}")
    print(f"corner       {same(runs, 'corner')}")
    print(f"parasitics   {same(runs, 'parasitics')}")
    print(f"constraints  {same(runs, 'constraints')}")
    print()
    print(f"{'run':<22} {'cells mW':>9} {'macros mW':>10} {'ratio':>7} {'target':>7}  activity")
    failures = 0
    for run, figures in runs.items():
        target = None if arguments.no_targets else TARGETS.get(run)
        shares = ("", "")
        verdict = ""
        if REFERENCE in runs and run != REFERENCE:
            ratio = figures["cells"] / runs[REFERENCE]["cells"]
            shares = (f"{100 * ratio:6.1f}%", "" if target is None else f"{100 * target:5.0f}%")
            if target is not None and ratio > target:
                verdict = "  FAIL"
                failures += 1
        print(f"{NAMES[run]:<22} {figures['cells'] * 1e3:9.3f} {figures['macros'] * 1e3:10.3f} {shares[0]:>7} "
              f"{shares[1]:>7}  {figures['activity'][0]} of {figures['activity'][1]} pins{verdict}")

    print()
    print(f"{'run':<9} {'window us':>10}  bench")
    for run, figures in runs.items():
        print(f"{run:<9} {figures['window_us']:10.3f}  {figures['bench']}")

    print()
    table(runs, "module", "modules")
    print()
    table(runs, "memory", "memories")

    for run, figures in runs.items():
        rows, figures["clock"] = clock_branches(figures, network)
        figures["branches"] = {row[0]: row[4][3] for row in rows}
        print()
        print_branches(run, rows, figures["clock"])
    print()
    print("The analysis books a net's switching power on its driver, so a trunk buffer carries the clock pins")
    print("that it drives and a gate's branch starts with the gate's own GCLK net. The module table counts the")
    print("gate cells in their modules, and its (clock tree) row holds the buffers and delay cells alone.")
    print()
    print(f"{'run':<9} {'network mW':>11} {'Clock group':>11} {'difference uW':>14}")
    for run, figures in runs.items():
        clock = figures["groups"]["Clock"]["total"]
        print(f"{run:<9} {figures['clock'][3] * 1e3:11.4f} {clock * 1e3:11.4f} {(clock - figures['clock'][3]) * 1e6:14.4f}")
    print("The trace and the Clock group hold the same cells. The difference, of either sign, is the rounding")
    print("of the instance figures, which the analysis writes to seven significant digits.")
    if len(runs) > 1:
        print()
        table(runs, "clock branch", "branches", width=44, digits=4, ordered=True)

    for run, figures in runs.items():
        figures["memory_groups"] = memory_groups(figures)
    print()
    table(runs, "memories by pin group", "memory_groups", width=44, digits=4, ordered=True)
    print("Each group is the memories' power with A_CLK and the group toggling and every other input held at")
    print("its own duty, less the power with A_CLK alone. The macros' read data has no simulated activity.")

    if arguments.nets:
        print()
        print_nets(arguments.nets, top_nets(runs[arguments.nets], owner, network, TOP_NETS))

    if ratios:
        print()
    for run in ratios:
        ratio = runs[run]["cells"] / runs[REFERENCE]["cells"]
        print(f"{'FAIL' if ratio > TARGETS[run] else 'PASS'}  {NAMES[run]} is {100 * ratio:.1f}% of "
              f"{NAMES[REFERENCE]} (at most {100 * TARGETS[run]:.0f}%){note}")
    for kind, run, limit in limits:
        value = runs[run][kind] * 1e3
        if value > limit:
            failures += 1
        print(f"{'FAIL' if value > limit else 'PASS'}  {NAMES[run]}, {kind}, {value:.3f} mW (at most {limit:g} mW){note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
