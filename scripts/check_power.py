#!/usr/bin/env python3
"""Report the power of the bench runs by module and memory, and hold the standard cells to the ratios."""

import argparse
import json
import re
import sys
from collections import Counter

from check_floorplan import read_netlist

REFERENCE = "workload"
TARGETS = {"track": 0.55, "unloaded": 0.15}
NAMES = {
    "workload": "touchdown search",
    "track": "track following",
    "unloaded": "heads unloaded",
    "strobing": "strobing, proc_en low",
    "shift": "scan shift",
}
AGREEMENT = 0.01
OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CLOCK_PINS = ("CLK", "A_CLK")
TREE_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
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
def owners(path):
    instances, assigns = read_netlist(path)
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


# the power report escapes brackets in instance names, which JSON does not allow
def read_json(path):
    with open(path) as handle:
        text = handle.read()
    return json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "", text))


def read_run(path, owner):
    with open(path) as handle:
        text = handle.read()
    lines = {}
    for key in ("parasitics", "corner", "constraints", "bench", "window", "activity", "macros"):
        match = re.search(rf"^{key} (.*)$", text, re.M)
        if not match:
            raise SystemExit(f"check_power: {path} lacks its {key} line")
        lines[key] = match.group(1).strip()
    parasitics = re.match(r"(extracted|estimated) (\S+)$", lines["parasitics"])
    activity = re.match(r"(\d+) of (\d+) pins$", lines["activity"])
    window = re.match(r"(\d+) (\d+) (s|ms|us|ns|ps|fs)$", lines["window"])
    if not parasitics or not activity or not window:
        raise SystemExit(f"check_power: {path}: unparsed parasitics, window or activity line")
    macros = set(lines["macros"].split())
    if not macros:
        raise SystemExit(f"check_power: {path} names no macros")

    groups = read_json(path + ".groups.json")
    instances = read_json(path + ".instances.json")
    from_groups = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]

    modules = {}
    memories = {}
    for instance in instances:
        name = instance["name"]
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
        "cells": cells,
        "macros": groups["Macro"]["total"],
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


def same(runs, key):
    values = {run[key] for run in runs.values()}
    if len(values) != 1:
        raise SystemExit(f"check_power: the runs differ in their {key}: {' | '.join(sorted(values))}")
    return values.pop()


def table(runs, title, key):
    first = next(iter(runs.values()))[key]
    names = sorted(first, key=lambda name: -first[name])
    names += sorted({name for run in runs.values() for name in run[key]} - set(names))
    print(f"{title:<24} " + " ".join(f"{run:>9}" for run in runs) + "   mW")
    for name in names:
        print(f"{name:<24} " + " ".join(f"{run[key].get(name, 0.0) * 1e3:9.3f}" for run in runs.values()))
    print(f"{'total':<24} " + " ".join(f"{sum(run[key].values()) * 1e3:9.3f}" for run in runs.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="RUN=FILE, once for each run")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    owner = owners(arguments.netlist)
    runs = {}
    for entry in arguments.report:
        run, _, path = entry.partition("=")
        if run not in NAMES or not path or run in runs:
            raise SystemExit(f"check_power: unknown or repeated run in '{entry}'")
        runs[run] = read_run(path, owner)
    ratios = [run for run in TARGETS if run in runs]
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
        target = TARGETS.get(run)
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

    if ratios:
        print()
    for run in ratios:
        ratio = runs[run]["cells"] / runs[REFERENCE]["cells"]
        print(f"{'FAIL' if ratio > TARGETS[run] else 'PASS'}  {NAMES[run]} is {100 * ratio:.1f}% of "
              f"{NAMES[REFERENCE]} (at most {100 * TARGETS[run]:.0f}%){note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
