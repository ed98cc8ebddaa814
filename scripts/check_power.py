#!/usr/bin/env python3
"""Hold the standard-cell power of the bench runs to the specification's ratios."""

import argparse
import json
import re
import sys
from collections import Counter

from check_floorplan import read_netlist

REFERENCE = "workload"
TARGETS = {"track": 0.55, "unloaded": 0.15}
NAMES = {"workload": "touchdown search", "track": "track following", "unloaded": "heads unloaded"}
AGREEMENT = 0.01
OUTPUT_PINS = ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CLOCK_PINS = ("CLK", "A_CLK")


def module_of(name):
    return name.split(".")[0] if "." in name else None


# synthesis names its gates without their module, so each goes to the module of the nearest named cells it drives
def owners(path):
    instances, assigns = read_netlist(path)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(assigns.get(net, net), []).append((name, pin))

    # unnamed buffers and inverters that drive only clock pins and each other form the clock tree
    owner = {}
    tree = True
    while tree:
        tree = False
        for name, (master, pins) in instances.items():
            if name in owner or module_of(name) or not master.startswith(("sg13g2_buf", "sg13g2_inv")):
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
            nets = {assigns.get(net, net) for load, _ in reached
                    for pin, net in instances[load][1].items() if pin in OUTPUT_PINS}
            reached = [item for net in nets for item in loads.get(net, []) if item[0] not in seen]
        owner[name] = found.most_common(1)[0][0] if found else "(ports)"
    return owner


# the power report escapes brackets in instance names, which JSON does not allow
def read_json(path):
    with open(path) as handle:
        text = handle.read()
    return json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "", text))


def read_run(path, owner):
    with open(path) as handle:
        text = handle.read()
    parasitics = re.search(r"^parasitics (extracted|estimated)$", text, re.M)
    activity = re.search(r"^activity (\d+) of (\d+) pins$", text, re.M)
    macros = re.search(r"^macros (.*)$", text, re.M)
    if not parasitics or not activity or not macros:
        raise SystemExit(f"check_power: {path} lacks its parasitics, activity or macro lines")
    macros = set(macros.group(1).split())
    if not macros:
        raise SystemExit(f"check_power: {path} names no macros")

    groups = read_json(path + ".groups.json")
    instances = read_json(path + ".instances.json")
    from_groups = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]

    modules = {}
    found = set()
    for instance in instances:
        name = instance["name"]
        if name in macros:
            found.add(name)
            continue
        if name not in owner:
            raise SystemExit(f"check_power: {path}: {name} is not in the netlist")
        module = owner[name]
        modules[module] = modules.get(module, 0.0) + instance["total"]
    if found != macros:
        raise SystemExit(f"check_power: {path} has no instance figures for {' '.join(sorted(macros - found))}")
    cells = sum(modules.values())
    if from_groups <= 0.0 or abs(cells - from_groups) > AGREEMENT * from_groups:
        raise SystemExit(f"check_power: {path}: instances sum to {cells * 1e3:.4f} mW, groups give "
                         f"{from_groups * 1e3:.4f} mW")
    return {
        "cells": cells,
        "macros": groups["Macro"]["total"],
        "modules": modules,
        "estimated": parasitics.group(1) == "estimated",
        "activity": (int(activity.group(1)), int(activity.group(2))),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="RUN=FILE, once for each run")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    owner = owners(arguments.netlist)
    runs = {}
    for entry in arguments.report:
        run, _, path = entry.partition("=")
        if run not in NAMES or not path:
            raise SystemExit(f"check_power: unknown run in '{entry}'")
        runs[run] = read_run(path, owner)
    if set(runs) != set(NAMES):
        raise SystemExit(f"check_power: runs {' '.join(sorted(set(NAMES) - set(runs)))} are missing")

    estimated = any(run["estimated"] for run in runs.values())
    note = " (estimates: placement parasitics)" if estimated else ""
    reference = runs[REFERENCE]["cells"]
    print(f"standard-cell power at the typical corner{note}")
    print(f"{'run':<18} {'cells mW':>9} {'macros mW':>10} {'ratio':>7} {'target':>7}  activity")
    failures = 0
    for run, name in NAMES.items():
        figures = runs[run]
        ratio = figures["cells"] / reference
        target = TARGETS.get(run)
        verdict = ""
        if target is not None and ratio > target:
            verdict = "  FAIL"
            failures += 1
        shares = ("", "") if target is None else (f"{100 * ratio:6.1f}%", f"{100 * target:5.0f}%")
        print(f"{name:<18} {figures['cells'] * 1e3:9.3f} {figures['macros'] * 1e3:10.3f} {shares[0]:>7} {shares[1]:>7}"
              f"  {figures['activity'][0]} of {figures['activity'][1]} pins{verdict}")

    print()
    print(f"{'module':<24} " + " ".join(f"{run:>9}" for run in NAMES) + "   mW")
    modules = sorted(runs[REFERENCE]["modules"], key=lambda module: -runs[REFERENCE]["modules"][module])
    for module in modules:
        print(f"{module:<24} " + " ".join(f"{runs[run]['modules'].get(module, 0.0) * 1e3:9.3f}" for run in NAMES))

    print()
    for run, target in TARGETS.items():
        ratio = runs[run]["cells"] / reference
        print(f"{'FAIL' if ratio > target else 'PASS'}  {NAMES[run]} is {100 * ratio:.1f}% of {NAMES[REFERENCE]} "
              f"(at most {100 * target:.0f}%){note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
